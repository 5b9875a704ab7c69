# Deggendorf-OSU

Deggendorf-OSU is the optimizer-state update block of a training accelerator. It takes reduce-scatter gradients
from the scale-up link as 256-bit flits of sixteen BF16 values, applies one Adam step to every element of its
shard of the optimizer state, streams the state from and back to the HBM fabric over 512-bit valid/ready ports,
and returns the updated BF16 weights as all-gather flits. It is built for ASAP7 at 1.066 GHz as a slice partition
(`osu_slice`, four 256x64 SRAM banks and the Adam datapath), placed eight times, and a top (`osu_top`) that holds
the flit buffer, the state window, the egress and the APB register file.

![Routed slice: banks on the west and east edges, pins on the north edge](runs/slice_route.png)

The picture is the finished slice of `runs/slice_run10.rst` (`make slice-image SLICE_IMAGE_STAGE=6_final`). The
finished top of `runs/top_route2.rst` is `runs/top_route.png` (`make top-image`).

**The design is not signed off.** The slice passes sign-off (`SIGNOFF PASS`); the top does not. Both levels are
routed to GDS, and the second pass (`runs/top_route2.rst`) records the top's sign-off run and its open items, which
also stand in the table below. The first pass is `runs/signoff_first_pass.rst`.

The RTL is frozen at commit `2156fc6` (`doc/spec.rst`, "RTL freeze"). Every RTL change after it names its reason
from a report in the change table there.

## Targets and results

Timing is setup at SS and hold at FF with 5% derates, 28 ps setup and 8 ps hold uncertainty. Each row names the
run that made the figure.

| target | result | run |
| --- | --- | --- |
| main clock 1.066 GHz (0.9375 ns), slice | WNS +2.1 ps, hold +5.6 ps, routed and extracted after the Vt ECO; sign-off slack passes | `runs/top_route2.rst` (slice ECO), `make slice-timing SLICE_STAGE=6_final.odb` |
| main clock, top | missed: sign-off setup -67.3 ps at SS (input-port paths, 54 endpoints), hold -2.7 ps at FF; 0 router violations | `runs/top_route2.rst`, `signoff run signoff/osu_top.toml` |
| throughput, 8 elements per cycle (at least 99%) | 100% | bench `test=workload`, `make bench` at commit `7cb13f6` |
| flit latency at most 28 cycles | 26 cycles | bench `test=latency`, as above |
| SLVT at most 28% of cells | slice 27.9% (13,100 of 46,956); top 6.1% (2,752 of 45,261) | `make vt-check-slice VT_STAGE=6_final`, `make vt-check-top` (second pass) |
| slice near-square at 54% | 121.8 x 122.3 um core, 58.4% after routing | `make slice-check` on `6_final.odb` |
| top 3:2, channels at most 12 um | 561.9 x 374.8 um (1.50), channels 11.856 um | `make top-check` |
| insertion delay at most 600 ps, skew 100 ps | missed: 674.5 ps and 126.4 ps at SS, 461.7 ps and 103.6 ps at FF, flat over both levels | `make clock-check`, `runs/top_route2.rst` |
| scan chains at most about 1,200 flops | flush PASS: slice 4 x 875; top 44 chains, 40,381 flops, longest 1,089 | `make scan-check-slice`, `make scan-check-top` on the routed levels |
| static IR drop at most 1% (slice) | passes sign-off's `ir` on the slice | `runs/signoff_first_pass.rst` |
| fitted layer RC, stage delay within 10%, WNS within 15 ps | missed: slice 91.0% of nets within 10%, WNS 18.2 ps apart; top 67.5%, 56.0 ps apart | `make rc-fit-slice`, `make rc-fit-top` (second pass) |
| sign-off | slice SIGNOFF PASS; top not signed off (electrical, slack, clocks open) | `runs/signoff.csv`, `runs/top_route2.rst` |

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

- `osu_top:electrical`: 935 pins over the 320 ps slew limit at SS, worst input435/A at 659 ps (st_in_data[121], 114 um of M2 and 129 um of M3 along a slice's edge fringe, unbuffered), on the routed top
- `osu_top:slack`: setup -67.3 ps at SS from grad_data[146] into u_ingress.port_data[146] (54 endpoints, input-port paths and the state-in counters u_window.in_left); output setup -7.7 ps on ag_data[96]; hold -2.7 ps at FF on 6 endpoints (u_ingress.port_data to g_entry[0].entry_data)
- `osu_top:clocks`: clock slew 100.9 ps at TT on 26 of 12,390 register clock pins (u_window.write_data[411]), over 60 ps, on the routed top
- `insertion-delay`: 674.5 ps at SS (u_slice_5 g_cfg[4].value[4]), over the 600 ps limit, by flat timing of both levels; 461.7 ps at FF
- `skew`: 126.4 ps at SS and 103.6 ps at FF over 40,013 register clock pins of both levels, over the 100 ps limit, by flat timing
- `flat-timing`: flat timing of both levels: setup WNS -100.9 ps at SS (142 endpoints), hold WNS -16.1 ps at FF (46 endpoints)
- `rc-fit`: slice: 91.0% of nets within 10%, WNS 18.2 ps apart; top: 67.5% of nets within 10%, WNS 56.0 ps apart; all over their limits
- `margin-check`: slice global route -102.7 ps against -19 (run 10 flow); top clock tree -47.3 and global route -78.7 against -28 and -19

Also open:

- The slice's databases of run 10 came from the flow before the SLVT recovery was corrected (`runs/slice_run10.rst`);
  a rebuild on the committed flow differs from them from placement on.
- `make signoff` has not run from a clean checkout. It ran with the flow steps left out (`SIGNOFF_FLOW=`) on the
  databases of `runs/top_route2.rst`.
- The top's port nets still cross the channels unbuffered. The global router uses the 2 um fringe along each
  slice's edges, which the routing bands do not close (`doc/floorplan.rst`).
- Mutant survivors that no port test reaches are listed in `doc/verification.rst`.
