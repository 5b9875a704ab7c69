# Deggendorf-OSU

Deggendorf-OSU is the optimizer-state update block of a training accelerator. It takes reduce-scatter gradients
from the scale-up link as 256-bit flits of sixteen BF16 values, applies one Adam step to every element of its
shard of the optimizer state, streams the state from and back to the HBM fabric over 512-bit valid/ready ports,
and returns the updated BF16 weights as all-gather flits. It is built for ASAP7 at 1.066 GHz as a slice partition
(`osu_slice`, four 256x64 SRAM banks and the Adam datapath), placed eight times, and a top (`osu_top`) that holds
the flit buffer, the state window, the egress and the APB register file.

![Routed slice: banks on the west and east edges, pins on the north edge](runs/slice_route.png)

The picture is the finished slice of the clean build in `runs/make_signoff.rst` (`make slice-image
SLICE_IMAGE_STAGE=6_final`). The finished top of that build is `runs/top_route.png` (`make top-image`).

**The design is not signed off.** The slice passes sign-off (`SIGNOFF PASS`); the top does not. `make signoff`
rebuilt both levels to GDS from a clean checkout of commit `2a57745` and ran both sign-off runs and every own check
(`runs/make_signoff.rst`). Its figures stand in the table below. The top's flow and RTL have changed since, tried
to global route only (`runs/top_edge_trial.rst`). The earlier passes are `runs/signoff_first_pass.rst` and
`runs/top_route2.rst`.

The RTL is frozen at commit `2156fc6` (`doc/spec.rst`, "RTL freeze"). Every RTL change after it names its reason
from a report in the change table there.

## Targets and results

Timing is setup at SS and hold at FF with 5% derates, 28 ps setup and 8 ps hold uncertainty. Each row names the
run that made the figure.

| target | result | run |
| --- | --- | --- |
| main clock 1.066 GHz (0.9375 ns), slice | WNS +2.9 ps, hold +4.0 ps, routed and extracted after the Vt ECO; sign-off slack passes | `runs/make_signoff.rst` |
| main clock, top | missed: sign-off setup -100.9 ps at SS (input-port paths, 114 endpoints), hold -22.3 ps at SS and -10.0 ps at FF; 0 router violations | `runs/make_signoff.rst` |
| throughput, 8 elements per cycle (at least 99%) | 100% | bench `test=workload`, `make bench` at commit `7cb13f6` |
| flit latency at most 28 cycles | 26 cycles | bench `test=latency`, as above |
| SLVT at most 28% of cells | slice 27.3% (12,267 of 44,983); top 6.0% (2,708 of 44,937) | `make vt-check-slice`, `make vt-check-top` in `runs/make_signoff.rst` |
| slice near-square at 54% | 121.8 x 122.3 um core, 55.5% placed | `make slice-check` in `runs/make_signoff.rst` |
| top 3:2, channels at most 12 um | 560.2 x 373.7 um (1.499), channels 11.856 um | `make top-check` in `runs/make_signoff.rst` |
| insertion delay at most 600 ps, skew 100 ps | missed: 764.3 ps and 124.1 ps at SS, 529.9 ps and 131.3 ps at FF, flat over both levels | `make clock-check`, `runs/make_signoff.rst` |
| scan chains at most about 1,200 flops | flush PASS: slice 4 x 875; top 44 chains, 40,381 flops, longest 1,089 | `make scan-check-slice`, `make scan-check-top` in `runs/make_signoff.rst` |
| static IR drop at most 1% (slice) | passes sign-off's `ir` on the slice; the top misses its 1.5% (2.44%) | `runs/make_signoff.rst` |
| fitted layer RC, stage delay within 10%, WNS within 15 ps | missed: slice 88.2% of nets within 10%, WNS 3.8 ps apart; top 65.6%, 94.4 ps apart | `make rc-fit-slice`, `make rc-fit-top` in `runs/make_signoff.rst` |
| sign-off | slice SIGNOFF PASS; top SIGNOFF FAIL (ir failed; slack, clocks, electrical open) | `runs/signoff.csv`, `runs/make_signoff.rst` |

## Size

The plan estimated 25,000 cells a slice and 14,000 at the top, 214,000 in all. The first synthesis (ORFS, ASAP7,
`1_2_yosys.v`) gave more, mostly in the Adam datapath's seven FP32 multipliers and five adders, which are mapped
for delay to meet the period. Both levels lie within their locked planned sizes (50,000 and 28,000 cells).

| level | logic cells | flops | buffers and ties | cells (sign-off `synth_cells`) | copies |
| --- | --- | --- | --- | --- | --- |
| `osu_slice` | 39,091 | 3,500 | 1,704 | 40,795 | 8 |
| `osu_top` (slices aside) | 32,856 | 12,390 | 2,290 | 35,146 | 1 |
| all | 345,584 | 40,390 | | 361,506 | |

The last column is `signoff run --only size` at commit 9b188c2, which passes at both levels; the other columns
count the same netlists by cell name (logic cells include the flops, macros aside). The routed slice of run 10 has
46,956 standard cells besides taps, fill and decaps.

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
| `doc/` | the specification (`spec.rst`, with `interface.rst`), the review table, flow, clock, scan and check notes |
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
- `make model` runs the Murphi models (needs Debian's `rumur`; not part of CI).
- `make cases` regenerates the vectors with `tests/gen_cases.py`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off.
It also needs OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout's
Python module (`$PYTHON_EXE`), Python 3 and the ASAP7 kit as installed with ORFS, and `rumur` for the protocol
models.

## Open items

The rows of `signoff/pending`, each with its figure:

- `osu_top:electrical`: 985 pins over the 320 ps slew limit at SS, worst input153/A at 597 ps (392 at output buffers, 282 at input buffers, 166 at hold buffers, mostly on port nets across a slice row); port_buffers: scan_out[33] meets logic with no buffer; clean build of runs/make_signoff.rst
- `osu_top:slack`: setup -100.9 ps at SS from grad_data[152] into u_ingress.port_data[152] (114 endpoints, input-port paths); hold -22.3 ps at SS from scan_in[37] into u_egress.st_port[405] SI, -10.0 ps at FF from grad_data[120] (21 endpoints); clean build of runs/make_signoff.rst
- `osu_top:clocks`: clock slew 75.6 ps at TT on 23 of 12,390 register clock pins (u_egress.pack_high[0]), over 60 ps; clean build of runs/make_signoff.rst
- `osu_top:ir`: static drop 2.44% on VDD (17.1 mV in u_slice_6) and 2.40% on VSS, over 1.5%, with the slices' 263 mW drawn through the top's M7 straps; clean build of runs/make_signoff.rst
- `insertion-delay`: 764.3 ps at SS (u_slice_5 SRAM clock pin), over the 600 ps limit, by flat timing of both levels; the slice's own latency is 320 to 416 ps in this build
- `skew`: 124.1 ps at SS over 40,013 register and SRAM clock pins of both levels, over the 100 ps limit, by flat timing
- `flat-timing`: flat timing of both levels: setup WNS -110.5 ps at SS, hold WNS -10.3 ps at FF (run again after the checks raced)
- `rc-fit`: slice: 88.2% of nets within 10% (WNS 3.8 ps apart, within 15); top: 65.6% of nets within 10%, WNS 94.4 ps apart
- `margin-check`: slice global route -27.5 ps against -19; top clock tree -56.7 and global route -61.3 against -28 and -19

Also open:

- The top's flow now puts the port buffers in the edge strips, splits wide clock leaves at their widest gap, and
  the state-in counters take `st_in_valid` as their last select. These ran to global route only
  (`runs/top_edge_trial.rst`: setup -75.3 ps, TNS -321 ps, hold +3.2 ps, 26 estimated slew violations). The
  remaining class there is `st_out_ready` into the state-out port's clock gate, which is clocked 352 ps before
  the port budget's reference register.
- The top's IR drop with the slices' current has not been analysed (`runs/make_signoff.rst`).
- Mutant survivors that no port test reaches are listed in `doc/verification.rst`.
