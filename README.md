# Deggendorf-OSU

Deggendorf-OSU is the optimizer-state update block of a training accelerator. It takes reduce-scatter gradients
from the scale-up link as 256-bit flits of sixteen BF16 values, applies one Adam step to every element of its
shard of the optimizer state, streams the state from and back to the HBM fabric over 512-bit valid/ready ports,
and returns the updated BF16 weights as all-gather flits. It is built for ASAP7 at 1.066 GHz as a slice partition
(`osu_slice`, four 256x64 SRAM banks and the Adam datapath), placed eight times, and a top (`osu_top`) that holds
the flit buffer, the state window, the egress and the APB register file.

![Routed top with its eight slices](runs/top_route.png)

The picture is the finished top of release 1.0 (`runs/release_1_0.rst`, `make top-image`), with the eight slices
in two rows and the spine between them. The finished slice of that build is `runs/slice_route.png`.

**The design is not signed off.** Both levels give `SIGNOFF PASS` on the clean build of commit `48c7ce4`, its top
finished again at commit `5e90fbb` (`runs/shift_constraints.rst`). A clean `make signoff`, which rebuilds both
levels and runs the project's own checks as well, has not been run since, and `signoff/pending` still holds the RC
fit and the stage margins.

Release 1.0 is commit `977bc0f`. From a clean checkout of it, `make signoff` rebuilt both levels to GDS at the pinned eight threads and ran both sign-off runs and every own check, then
`make release` applied sign-off's release bars (`runs/release_1_0.rst`). The slice passes (`SIGNOFF PASS`, release
bars too). The top's sign-off leaves `slack` and `electrical` open, and flat timing, the RC fit and the stage
margins fail. The table below gives that build's figures.

After the release the state-out port register became a pair that takes turns (`runs/top_st_port_pair.rst`),
every gradient input got an edge register beside its pin (`runs/top_edge_registers.rst`, flit latency 27
cycles), and those registers got clock taps of their own in the north strip (`runs/top_strip_taps.rst`). Routed
and extracted, that top met hold at every corner and the clock check over both levels. It missed setup by 10.9 ps
at SS from `st_in_valid`, slew on 178 pins and the port window at SS. `st_out_ready` and `st_in_valid` now stand
in the middle channel (`runs/top_ready_pin.rst`).

The slew pins lie on crossings of the slice rows that ran through the channels, because the global router gives
a block no M7 track. The flow now reads the slices as core cells during global route, so that the crossings take
M7 over them (`runs/top_m7_crossings.rst`). At global route this gives setup +9.9 ps at SS, hold -1.8 ps at FF,
no slew pin over the limit, and insertion and skew of 584.2 ps and 86.4 ps over both levels. Its detailed route
stalled at 39 violations where crossings leave M7 beside the ends of the top grid's stripes, and was stopped. The
flow now closes those tracks over the slices. Routed from synthesis with it, the top met setup (+12.1 ps at SS)
and hold (+6.2 ps at FF) at global route, and its north row's edge routed clean, but detailed routing stalled at
105 violations at the south row's edge, on the tracks in line with the top grid's `VDD` stripes, and was stopped.
A trial with the south row lowered 16 nm onto the north edge's M6 track phase stalled at 110 at the same edge, so
the row went back to the row grid. With those tracks closed over the whole slice row, detailed routing left 4 violations after six
passes, none at a slice row, and the flow now does so. Finished and extracted, that top passed sign-off's
`slack`, `clocks` and `electrical` checks (setup +43.4 ps at SS, hold +2.0 ps at FF, no slew pin over the limit);
`drc` and `lvs` were not run on it. Routed again with the router stopped after six passes (108 violations left), then extracted, that top
passed sign-off's `slack` and `clocks` checks (setup +42.2 ps at SS, hold +1.4 ps at FF) and left one slew pin,
4.1 ps over the limit; flat timing and the clock check over both levels passed (`runs/top_m7_crossings.rst`,
picture `runs/top_m7_route.png`). The Vt ECO now takes a driver over 304 ps of extracted slew a Vt faster, which
on that database swaps that pin's buffer and leaves no driver over it. An ECO on an earlier routed top did not get through detailed routing (`runs/top_slew_eco.rst`).

The slice's SLVT recovery now restores parasitics after each batch of swaps at placement and after the tree. Its
tree stage ends at +0.2 ps instead of -9.7 ps, and the routed slice at +3.4 ps after the Vt ECO
(`runs/slice_vt_recovery.rst`). A clean `make signoff` of commit `c2e2d6a` gave the slice `SIGNOFF PASS` (setup +3.4 ps,
hold +7.9 ps) and was stopped in the top's detailed route (`runs/make_signoff.rst`). A clean build of commit
`48c7ce4` repeated every stage's figures, and its slice gave `SIGNOFF PASS` with the mended shift constraints,
which time `scan_en` into the clock gates (`runs/shift_constraints.rst`). Its top, routed again at fourteen threads,
reached no DRC violation after seven passes, and finished and extracted it passed sign-off's `slack`, `clocks`,
`electrical` and `lvs` checks (setup +43.4 ps at SS, hold +2.0 ps at FF) while the shift constraints still held the
slices' `scan_en` pins. They no longer do, and sign-off's `slack` then failed in shift: `scan_en` reached
`u_slice_4/scan_en` 1,222.4 ps late at SS, through a chain of 68 buffers, since the flow drops the port's setup
(`runs/shift_constraints.rst`, `runs/make_signoff.rst`). Sign-off's `drc` found no violation on it (434 of the die's
2,166 windows), so the `osu_top:drc` row is gone from `signoff/pending`. The fill step now times `scan_en` in shift
on the routed database and makes the cells on its failing paths a Vt faster (`flow/common/eco_scan_en.tcl`). The
same routed top, finished again with it at commit `5e90fbb`, gave `SIGNOFF PASS` in a whole sign-off run: setup
+43.4 ps at SS and hold +2.0 ps at FF in the func mode, and in shift +7.6 ps at SS from `scan_en` into
`u_slice_4/scan_en` (`runs/shift_constraints.rst`).

The RTL is frozen at commit `2156fc6` (`doc/spec.rst`, "RTL freeze"). Every RTL change after it names its reason
from a report in the change table there.

## Targets and results

Timing is setup at SS and hold at FF with 5% derates, 28 ps setup and 8 ps hold uncertainty. Each row names the
run that made the figure.

| target | result | run |
| --- | --- | --- |
| main clock 1.066 GHz (0.9375 ns), slice | WNS +2.0 ps, hold +7.9 ps at sign-off, routed and extracted after the Vt ECO; +3.4 ps and +7.9 ps in the clean builds of commits c2e2d6a and 48c7ce4 | `runs/release_1_0.rst` (commit 977bc0f), `runs/make_signoff.rst` |
| main clock, top | missed at the release: sign-off setup -90.7 ps at SS (st_out_ready into the state-out port register, 595 endpoints), output setup -39.9 ps at ag_data[208]; hold +2.1 ps; flat timing setup -88.1 ps at SS, hold +2.1 ps at FF. With the port register pair after the release: -107.8 ps at SS (17 endpoints), hold -1.1 ps (sign-off's slack check only). The committed top routed from synthesis, route stopped after six passes with 108 DRC violations: sign-off setup +42.2 ps at SS, hold +1.4 ps at FF; flat timing setup +3.2 ps at SS, hold +1.4 ps at FF. With the stripe tracks closed over the whole slice row (4 DRC violations after six passes): sign-off setup +43.4 ps at SS, hold +2.0 ps at FF. The clean build of 48c7ce4, routed to no DRC violation: the same func figures; in shift, setup -1,222.4 ps at SS from `scan_en` into `u_slice_4/scan_en` (2 endpoints), hold +2.0 ps at FF. The same top finished again at 5e90fbb with the scan enable ECO: func the same; shift setup +7.6 ps at SS from `scan_en` into `u_slice_4/scan_en`, hold +2.0 ps at FF | `runs/release_1_0.rst` (commit 977bc0f); `runs/top_st_port_pair.rst` (commit b1f9f67); `runs/top_m7_crossings.rst` (commits cb58334, 0c432c3); `runs/shift_constraints.rst` |
| throughput, 8 elements per cycle (at least 99%) | 100% with flits in chunk order. Full rate needs the sender to keep within four chunks, and falls to about two thirds at the sender rule's span of eight (`doc/interface.rst`) | bench `test=workload`, sign-off's bench in `runs/release_1_0.rst` |
| flit latency at most 28 cycles | 26 cycles at the release; 27 with the edge registers | bench `test=latency`, as above; `signoff run --only bench` at commit 77eeac2, recorded in `runs/signoff.csv` by `signoff run --only bench --record` (commit c2e2d6a) |
| SLVT at most 28% of cells | slice 27.29%; top 6.74% | `make vt-check-slice`, `make vt-check-top` in `runs/release_1_0.rst` |
| slice near-square at 54%, die at most 16,500 um2 | 55.1% placed, die 15,974 um2 | `make slice-check`, sign-off in `runs/release_1_0.rst` |
| top 3:2, channels at most 12 um, die at most 217,000 um2 | 560.2 x 373.7 um (1.499, 209,334 um2), channels 11.856 um | `make top-check` in `runs/release_1_0.rst` |
| insertion delay at most 600 ps, skew 100 ps | met: 573.0 ps and 73.3 ps at SS, 390.9 ps and 50.7 ps at FF (flat timing of both levels); on the routed strip tap trial 591.5 ps and 90.3 ps at SS, 410.5 ps and 64.1 ps at FF; on the committed top routed from synthesis 581.0 ps and 83.5 ps at SS, 406.2 ps and 67.6 ps at FF | `make clock-check` in `runs/release_1_0.rst` and `runs/top_strip_taps.rst` and `runs/top_m7_crossings.rst` |
| scan chains at most about 1,200 flops | flush PASS: slice 4 chains, 3,500 flops; top 44 chains, 40,919 flops | `make scan-check-slice`, `make scan-check-top` in `runs/release_1_0.rst` |
| static IR drop, 1% slice and 1.5% top | slice 0.31% VDD, 0.37% VSS; top 1.09% VDD, 1.07% VSS at 286.7 mW | sign-off in `runs/release_1_0.rst` |
| fitted layer RC, stage delay within 10%, WNS within 15 ps | missed: slice 96.3% of nets within 10%, WNS 27.1 ps apart (flow RC 88.3%, 5.4 ps); top on the platform's figures, 63.0%, 66.9 ps apart | `make rc-fit-slice`, `make rc-fit-top` in `runs/release_1_0.rst` |
| stage margins (slice 8/0/0 ps, top 33/0/0 ps, measured to sign-off after the Vt ECO) | slice missed: +11.2, +0.2 and -2.6 ps (global route misses); top met on the committed top routed from synthesis: +74.4, +14.2 and +12.1 ps. At the release, against the floors of that time, slice tree -9.7 and global route -3.4 ps, top -5.1, -82.0 and -84.2 ps | `runs/slice_vt_recovery.rst`, `runs/top_m7_crossings.rst`; `make margin-check` in `runs/release_1_0.rst` |
| sign-off | slice SIGNOFF PASS, release bars passed; top SIGNOFF OPEN on slack and electrical, release bars failed on the same two; DRC and LVS pass. Slice SIGNOFF PASS again in the clean build of commit c2e2d6a, and in that of 48c7ce4 with the mended shift constraints (`runs/shift_constraints.rst`). The top of that build: `clocks`, `electrical` and `lvs` pass, `slack` fails in shift on `scan_en` into two slices; `drc` passes (434 of 2,166 windows). Finished again at commit 5e90fbb with the scan enable ECO, the top gives SIGNOFF PASS (`runs/shift_constraints.rst`); release bars not run | `runs/signoff.csv`, `runs/release_1_0.rst`, `runs/make_signoff.rst` |

## Size

The plan estimated 25,000 cells a slice and 14,000 at the top, 214,000 in all. The first synthesis (ORFS, ASAP7,
`1_2_yosys.v`) gave more, mostly in the Adam datapath's seven FP32 multipliers and five adders, which are mapped
for delay to meet the period. The locked limits set 50,000 cells for the slice and 28,000 for the top, and
sign-off's size check bars a netlist at 1.5 times that (75,000 and 42,000). The slice's 40,619 cells lie within
its setting. The top's 37,784 are 35% over its setting and pass only under the bar.

| level | logic cells | flops | buffers and ties | cells (sign-off `synth_cells`) | copies |
| --- | --- | --- | --- | --- | --- |
| `osu_slice` | 38,986 | 3,500 | 1,633 | 40,619 | 8 |
| `osu_top` (slices aside) | 35,411 | 13,766 | 2,373 | 37,784 | 1 |
| all | 347,299 | 41,766 | 15,437 | 362,736 | |

The last column is `signoff run --only size` on the clean build of commit `48c7ce4` (`runs/make_signoff.rst`),
which passes at both levels. The other columns count the same netlists by cell name (logic cells include the
flops, macros aside).

Unit syntheses in each unit's own test folder gave `osu_adam` 40,118 cells (delay-mapped alone), `osu_ingress`
11,994, `osu_egress` 7,849, `osu_config` 2,456, `osu_bank_ctrl` 2,403, `osu_window` 2,022 and `osu_step_ctrl` 497.
The slice count stays at eight, since the flit and beat widths divide evenly only over eight slices.

## Repository

| folder | contents |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top testbench (`osu_tb.sv`), the SRAM and clock-gate models |
| `model/` | the Python reference model and the two Murphi models (`make model`) |
| `tests/` | unit tests of each block, the vector generator and its vectors (`tests/cases/`), scan and reset benches |
| `flow/` | kit set-up, constraints, ORFS configurations and hooks for both levels, own timing checks (`flow/checks/`) |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the specification (`spec.rst`, with `interface.rst`), the integration notes (`integration.rst`), the review table, flow, clock, scan and check notes |
| `runs/` | the runs table (`index.rst`) and a record of each run that decided something |

## Use

- `make ci` is the test command: the bench with coverage and mutants at both levels, the four-state reset run, the
  slice flow through placement with its floorplan rules, and early sign-off at both levels. `.ci/run` calls it.
- `make bench` runs the testbench on the RTL through sign-off.
- `make slice-final` and `make top-final` run each level to GDS; `make slice-abstract` writes the slice views that
  the top reads. `SLICE_GRT_GATE=0` and `TOP_GRT_GATE=0` let detailed routing start from a global route that misses
  its stage margin.
- `make signoff` builds both levels to GDS, runs `signoff run` on each and every own check, and writes
  `build/signoff/summary.txt`. It routes both levels even where global route misses its stage margin, and runs the
  slice's sign-off beside the top's flow. `make signoff SIGNOFF_FLOW=` runs only the checks on an existing build.
- `make handoff` writes the hand-off views of both levels from their final databases into `build/handoff`: GDS,
  LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode and the extracted timing reports, with a
  `MANIFEST`. `make signoff` runs it last.
- `make release`, after `make signoff` on a clean checkout, runs `signoff run --release` on both levels side by
  side, each into its own folder under `build/release`, and fails unless both give `SIGNOFF PASS`.
- `flow/osu_top/eco_slew.tcl`, `eco_slew_extract.tcl` and `eco_slew_route.tcl` are a slew ECO that is neither in
  the flow nor in CI. They run on the routed top built from commit `c2917af` (`runs/top_slew_eco.rst`).
- `make model` runs the Murphi models (needs Debian's `rumur`; not part of CI).
- `make cases` regenerates the vectors with `tests/gen_cases.py`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off.
It also needs OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit as installed with ORFS, and `rumur` for the protocol
models.

## Open items

The rows of `signoff/pending`, each with its figure:

- `rc-fit`: slice with the fitted RC: 96.3% of 1,915 nets within 10%, WNS 27.1 ps apart (88.3% and 5.4 ps with the flow's RC); top on the platform's figures: 63.0% of 10,676 nets within 10%, WNS 66.9 ps apart (runs/release_1_0.rst); port wires across the slice rows have coupling that no per-layer figure follows (doc/timing_checks.rst); slice fits on nets over 20 um and over 3 um bring 96.5% and 91.3% of the nets over 20 um within 10% but put the estimated WNS 28.3 and 15.1 ps from extraction, since each fit raises M2's capacitance over the short nets of the worst paths (runs/rc_fit_sample.rst); top with fitted figures 73.0% of 8,629 nets within 10% (57.6% with the platform's), WNS 15.8 ps apart (runs/top_m7_crossings.rst)
- `margin-check`: slice tree -9.7 and global route -3.4 ps against 0; top placement -5.1, tree -82.0 and global route -84.2 ps against 105, 30 and 25 (runs/release_1_0.rst); +61.5, -14.9 and -106.7 ps at the top with the state-out port register pair (runs/top_st_port_pair.rst); +74.0, -21.6 and -33.4 ps at the top with the gradient edge registers (runs/top_edge_registers.rst); +74.0, -21.6 and -11.7 ps at the top with the strip clock taps (runs/top_strip_taps.rst); slice tree +0.2 and global route -2.6 ps against 0 with the parasitics restored after the SLVT recovery (runs/slice_vt_recovery.rst); top +74.4, +14.2 and +12.1 ps with the stripe ends carried (runs/top_m7_crossings.rst); measured to sign-off after the Vt ECO, the slice's floors are 8, 0 and 0 ps and its build of runs/slice_vt_recovery.rst misses only global route, by 2.6 ps (doc/flow.rst); measured to sign-off, the top's floors are 33, 0 and 0 ps, which its routed build of runs/top_m7_crossings.rst meets (+74.4, +14.2, +12.1 ps); top +65.9, -14.5 and +11.3 ps with the south row lowered 16 nm (runs/top_m7_crossings.rst)

Also open:

- The gradient edge registers remove the ingress port class, but hold at their pins missed by 27.0 ps at FF,
  because their clock came late at FF against the budget's reference register (`runs/top_edge_registers.rst`).
  The strip clock taps meet it at every corner after routing (`runs/top_strip_taps.rst`).
- The release's worst setup path runs from `st_out_ready` through the 537-bit select of the state-out port register.
  The port register pair after the release removes that class. Its trial leaves the ingress port registers worst
  (`grad_offset` into `u_ingress.port_slot`, -107.8 ps), and the state-out outputs at -5.1 ps at global route
  behind the show select's copies (`runs/top_st_port_pair.rst`).
- `scan_en` at the top meets its 5 ns shift budget into `u_slice_4` by 7.6 ps at SS, and only after the scan
  enable ECO has made 89 cells on its path a Vt faster (top routed from commit `48c7ce4`, finished at `5e90fbb`).
  The flow's constraints drop the port's setup into `clk`, so repair strings its net as 68 buffers in series, and a
  Vt swap cannot shorten that chain (`runs/shift_constraints.rst`). A layout whose placement and repair time that
  setup against the shift budget has not been built.
- Mutant survivors that no port test reaches are listed in `doc/verification.rst`.
- Neither the kit's Liberty nor the top's constraints limit the slew at a slice's input pins or at the top's output
  ports, so repair leaves long spine nets into the slices unbuffered and sign-off's electrical check does not count
  them. On the sign-off parasitics of the committed top's six-pass build, `u_slice_0/rd_addr[0]` reads 646 ps and
  `scan_out[44]` 788 ps (`runs/top_m7_crossings.rst`). A design-wide `set_max_transition` in the top's constraints
  would bring those nets under repair and sign-off; it has not been tried.
