# Albula-DMR

Albula-DMR is the spline demura engine of a phone OLED display driver. It adds
a per-channel mura correction to a stream of 10-bit RGB pixels, one pixel per
cycle at 1.125 GHz, with a fixed latency of 13 cycles. Corrections come from
bicubic B-spline surfaces over a control grid at five gray nodes and from a
list of outlier pixels, loaded by the chip's MCU over AXI4-Lite. The block,
`albula_dmr`, is hardened flat in ASAP7 with nine SRAM macros along its south
edge and the pixel datapath placed in bit slices above them.

![release 1.1 layout, cells coloured by unit, spare cells in magenta](runs/albula_dmr.release.small.png)

This is release 1.1 of `albula_dmr`, signed off under the specification's
limits. It is release 1.0 with a functional ECO on its routed database: a
read-only identification register `ID` at 0x0018 (0xD3A1_0011, the revision
held by tie cells that the metal layers alone can rewire) and 624 spare cells
in 39 clusters. No release 1.0 cell was moved, removed or renamed, and the
clock tree, pins and outline are unchanged. From a clean checkout of commit
d304040, `make signoff` passed with SIGNOFF PASS and every own check passing
(run signoff-7), and `signoff run signoff/albula_dmr.toml --release`, which
also plants the ten release faults and allows nothing open, passed (run
release-1.1). The frozen check compares the layout with release 1.0 and
passes rather than being not applicable. `signoff/pending` is empty.
runs/release-1.1.rst records both runs with the lines of their reports, and
the figures below come from them. The routed picture is
runs/albula_dmr.routed.png. The commits after d304040 change documentation,
and add a line to the output of the Vt check and the scan test that names
the spares they count or leave out; both passed again on the release build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C | 888.889 ps, 27 ps uncertainty | +53.0 ps | signoff-7 |
| Hold, func, FF and SS | 8 ps uncertainty | +9.5 ps (FF), +26.9 ps (SS) | signoff-7 |
| Setup and hold, shift at 200 MHz | `scan_en` switching, resets timed | +1,625.8 ps (SS), +9.5 ps (FF) | signoff-7 |
| `scan_en` tree, shift | setup and hold at SS and FF | +1,588.8 ps setup (SS), +16.3 ps hold (FF) | signoff-7 (`check-scan-enable`) |
| Pixel throughput | 1 pixel a cycle | 1.0 in the sustained workload | signoff-7 (bench) |
| Pixel latency | at most 13 cycles, equal for all | 13 in every run, spread 0 | signoff-7 (bench) |
| Bit-exact output | against the model | every output cycle of eleven runs | signoff-7 (bench) |
| SLVT share | at most 25% of cells | 17.6% of 35,983 | signoff-7 (`check-vt-routed`) |
| Outline | 2:1 at 53% starting utilization | 268.920 by 134.460 um (36,159 um2), 52.95% at the floorplan | signoff-7 |
| Slot deviation | 1.5 um after routing | 0.000 um, 4,563 registers | signoff-7 (`check-slots-routed`) |
| Pin order | slice bit order, west and east | matches | signoff-7 (`check-slots-routed`) |
| Routing layers | signals on M1 to M7 | M2 to M7 | signoff-7 |
| Static IR drop | 3% per rail | VDD 2.61% (16.4 mV), VSS 1.39% (8.76 mV) | signoff-7 |
| Port register skew | 5% of the period or 30 ps | 9.8 ps from the tree's mean | signoff-7 (`check-clocks`) |
| Scan | eight chains, balanced | 922, 922 and six of 921, each against the stitch record; memories unchanged | signoff-7 (`scan-routed`) |
| DRC, LVS | no error beyond a stock block's | pass, pass | signoff-7 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-7 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | signoff-7 |
| Power on the workload | | 45.2 mW, an estimate (typical-only macro views) | signoff-7 |
| Cells | ceiling 67,000 (plan about 33,500 placed) | 29,887 synthesized (release 1.1 RTL), 35,983 placed | signoff-7 |
| Frozen against release 1.0 | placement, clock tree, ports, pins, pin order, outline | 678 cells added, 0 removed, 0 resized, 0 moved, 405 nets rerouted | signoff-7 |
| Hand-off views | model port slack equal to flat timing within 5 ps | within 1.0 ps at SS and FF | views-2, signoff-7 (`check-views`) |

## Release 1.1 against release 1.0

| | Release 1.0 (signoff-6) | Release 1.1 (signoff-7) |
|---|---|---|
| `ID` at 0x0018 | SLVERR | 0xD3A1_0011, OKAY |
| Placed cells | 35,297 | 35,983 (62 for the ID path with its eight tie pairs, 624 spare) |
| Setup, func, SS | +53.0 ps | +53.0 ps |
| Hold, func, FF | +9.5 ps | +9.5 ps |
| Power on the workload | 45.20 mW | 45.21 mW |
| Wire length | 564,471 um | 565,623 um |
| SLVT share | 17.9% | 17.6% |

The ECO is the stage `flow/functional_eco.tcl`, followed by the post-route
ECO in both modes and the finish of release 1.0, in `build/eco/flow`. The RTL,
model and bench changes are one patch, `eco/id_register.patch`, which make
applies to a copy of the sources in `build/eco/src`; `rtl/`, `tb/` and
`model/` are those of release 1.0. The specification, section Release 1.1,
and runs/functional-eco-1.rst describe it.

Release 1.0 is built from the same files: `make finish` gives its routed
database in `build/flow/18_finish.odb`, which is the start of the ECO. Its
own sign-off configuration and documents are those of commit bc42053
(`git checkout bc42053 && make signoff`).

## State

Closed: the specification and design review (R1 to R44), the reference
model, the RTL at `GRAY_NODES` = 5 with the release 1.1 patch, the
self-checking bench, constraints for both modes, synthesis, the flow to GDS
with its post-route ECO in both modes, the functional ECO of release 1.1,
the own checks, the hand-off views with their own read-back check, the
integration notes and the whole sign-off with its faults, at release.

Open and noted:

- Five mutants survive. Each was looked at and none shows at the ports under
  the interface specification (runs/mutants-1.rst).
- Power and IR drop rest on the macros' typical-only Liberty, and IR drop on
  the assumed bump pitch of the integration notes, which the chip level must
  confirm.
- The AXI inputs have about 9.5 ps of hold at FF, so skew of `axi_clk`
  between the MCU and the block counts against it in full (integration
  notes, section Port timing).
- The own `scan_en` check reads about 37 ps less setup than sign-off on the
  same path (+1,588.8 against +1,625.8 ps at SS). The cause is the extraction: with sign-off's SPEF the check
  reads sign-off's figure within 0.5 ps (specification, section Modes).
- The AXI input hold arc of the old arcs table (132.0 ps at SS) was not
  reproduced on the release 1.0 views (129.9 ps); the cause was not traced
  (run views-2).
- One spare cluster (`spare_11`, over the column window's slice band) lies
  35 um from its west neighbour, more than the 30 um asked, because the band
  had no free sites nearer its grid point; every other pair of neighbours
  not separated by a macro is within 28 um.
- The router rerouted 142 untouched neighbouring nets besides the 263 nets
  that the ECO changed (405 in the frozen figures).
- The frozen check counts the 39 spare flip-flops as added to the clock
  tree, though their clock pins are tied low, so `spare_*` is excepted there
  with its reason.
- The scan test reads each flop's polarity from the netlist, so a single
  inverter added on a scan net would change the expected pattern rather
  than fail it; the lockup latches are not probed themselves (run scan-2).
- A capture cycle of a scan test can write the memories, so they must be
  loaded again after one (design review, cases of R33 to R35).
- Sign-off's bench check took 35 to 42 s of wall time, near the 40 s that the
  bench is held to. About 30 s of it is the Verilator build; the eleven runs
  simulate in about 2.5 s.
- The design is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `model/` | bit-exact reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, reset and scan benches, macro models |
| `tests/cases/` | generated input and expected vectors with their generator |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | one layout script a stage, with its settings, and the view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `eco/` | the patch of release 1.1 to the RTL, model and bench of release 1.0 |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | run table, run records, figures of the last sign-off, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the ASAP7 platform of the installed flow (`FLOW_HOME`), the
tools listed in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off. Everything is built under `build/`.

The test command is `bash .ci/run`. It runs each step of `make ci-steps`:
the bench, coverage and mutants through sign-off, the model's and the own
checks' self-tests, the four-state reset check, the flow through global
placement with its placement checks, the floorplan targets, the early
sign-off on the placed design, and the equivalence of its netlist with the
RTL. It ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make place` | synthesis and the flow through detailed placement |
| `make finish` | release 1.0's routed database, through detailed routing and its post-route ECO |
| `make route` | on through the functional ECO of release 1.1 and its post-route ECO, to the final database, GDS and pictures |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the spare-cell list in `build/views/` |
| `make check-views` | the views read back at a small top and against the routed database (runs/views-2.rst) |
| `make report-port-arcs` | the worst arc of each port group in the Liberty models, for the integration notes |
| `make check-scan-enable` | `scan_en` timed in shift from its pin at SS and FF |
| `make signoff` | all of the above, the whole sign-off, then the own checks |
| `signoff run signoff/albula_dmr.toml --release` | after `make signoff`, the release run: every check again, with the faults that need the routed database planted |

An own check runs on the files as built, without remaking them, with
`AS_BUILT=1`, as the sign-off faults do after planting a bad input.
