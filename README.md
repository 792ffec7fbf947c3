# Albula-DMR

Albula-DMR is the spline demura engine of a phone OLED display driver. It adds
a per-channel mura correction to a stream of 10-bit RGB pixels, one pixel per
cycle at 1.125 GHz, with a fixed latency of 13 cycles. Corrections come from
bicubic B-spline surfaces over a control grid at five gray nodes and from a
list of outlier pixels, loaded by the chip's MCU over AXI4-Lite. The block,
`albula_dmr`, is hardened flat in ASAP7 with nine SRAM macros along its south
edge and the pixel datapath placed in bit slices above them.

![release 1.2.1 layout, cells coloured by unit, spare cells in magenta, the nine macro clock gates ringed in yellow](runs/albula_dmr.release.small.png)

This is release 1.2.1 of `albula_dmr`, signed off under the specification's
limits. It recovers power. It has the function, the ports, the pins, the
outline and the `ID` (0xD3A1_0012) of release 1.2, and it is synthesized and
laid out anew on the floorplan of release 1.2. Each macro is clocked only in
the cycles that read or write it, through a clock gate beside it, and a stage
after routing raises cells to a higher threshold voltage wherever their
paths have slack to spare. The block draws 17.14 mW on the sign-off workload,
against 45.21 mW in release 1.2, and leaks 1.455 mW at SS, against 1.737 mW.
Sign-off's frozen check compares the layout with the release 1.2 database,
which make builds from its release commit, and finds the ports, pin shapes,
pin order and outline unchanged. Release 1.2.1 is commit 098e3f9. From a
clean checkout of it, `make signoff` passed with SIGNOFF PASS and every own
check passing (run signoff-13), and `signoff run signoff/albula_dmr.toml
--release`, which also plants the twelve faults and allows nothing open,
passed (run release-1.2.1). runs/release-1.2.1.rst records both runs.
`tb/pending` is empty. The commits after 098e3f9 change documentation only. The figures below come from run signoff-11, which
renewed runs/signoff.csv on the same layout, and from run signoff-10, the
`make signoff` whose own checks they name. The routed picture is
runs/albula_dmr.routed.png.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C | 888.889 ps, 27 ps uncertainty | +22.5 ps | signoff-11 |
| Hold, func, FF and SS | 8 ps uncertainty | +7.3 ps (FF), +24.5 ps (SS) | signoff-11 |
| Setup and hold, shift at 200 MHz | `scan_en` switching, resets timed | +1,772.4 ps (SS), +7.3 ps (FF) | signoff-11 |
| `scan_en` tree, shift | setup and hold at SS and FF | +1,754.5 ps setup (SS), +28.1 ps hold (FF) | signoff-10 (`check-scan-enable`) |
| Pixel throughput | 1 pixel a cycle | 1.0 in the sustained workload | signoff-11 (bench) |
| Pixel latency | at most 13 cycles, equal for all | 13 in every run, spread 0 | signoff-11 (bench) |
| Bit-exact output | against the model | every output cycle of eleven runs | signoff-11 (bench) |
| Power on the workload | at most 30.0 mW (release 1.2.1 goal) | 17.14 mW, an estimate (typical-only macro views) | signoff-11 |
| Leakage at SS | at most 1.50 mW (release 1.2.1 goal) | 1.455 mW, of which the macros 1.160 mW | signoff-11 |
| SLVT share | at most 25% of cells, and 17.6% (release 1.2.1 goal) | 4.98% of 35,590 | signoff-10 (`check-vt-routed`) |
| Outline | 2:1 at 53% starting utilization | 268.920 by 134.460 um (36,159 um2), as release 1.2 | signoff-11 |
| Slot deviation | 1.5 um after routing | 0.000 um, 4,563 registers | signoff-10 (`check-slots-routed`) |
| Pin order | slice bit order, west and east | matches | signoff-10 (`check-slots-routed`) |
| Routing layers | signals on M1 to M7 | M2 to M7 | signoff-11 |
| Static IR drop | 3% per rail, each macro at its specification figure | VDD 2.45% (15.4 mV), VSS 1.34% (8.46 mV) | signoff-10 (`signoff-ir`) |
| Port register skew | 5% of the period or 30 ps | 11.4 ps from the tree's mean | signoff-10 (`check-clocks`) |
| Scan | eight chains, balanced | 922, 922 and six of 921, each against the stitch record; memories unchanged | signoff-10 (`scan-routed`) |
| DRC, LVS | no error beyond a stock block's | pass, pass | signoff-11 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-11 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | signoff-11 |
| Cells | ceiling 67,000 (plan about 33,500 placed) | 30,055 synthesized, 35,590 placed | signoff-11 |
| Frozen against release 1.2 | ports, pins, pin order, outline | 0 changes on each | signoff-11 |
| Hand-off views | model port slack equal to flat timing within 5 ps | within 1.1 ps at SS and FF | signoff-10 (`check-views`) |

## Release 1.2.1 against release 1.2

Power is sign-off's on the workload at SS (1,440 pixels a line, five lines a
frame, one pixel a cycle), and it is an estimate, since the macro views are
typical-only. Release 1.2 is run signoff-8, release 1.2.1 run signoff-11.

| | Release 1.2 | Release 1.2.1 |
|---|---|---|
| Power on the workload | 45.21 mW | 17.14 mW |
| macros | 28.43 mW | 1.56 mW |
| clock tree and gates | 2.30 mW | 2.12 mW |
| sequential | 7.19 mW | 6.98 mW |
| combinational | 7.31 mW | 6.48 mW |
| Leakage at SS, the draw with the clocks stopped | 1.737 mW | 1.455 mW |
| of the standard cells | 0.577 mW | 0.295 mW |
| Cells by Vt, SLVT, LVT and RVT | 6,343 (17.6%), 10,484, 19,156 | 1,771 (5.0%), 10,301, 23,518 |
| Worst setup, func SS | +53.0 ps | +22.5 ps |
| Worst hold, func FF | +9.5 ps | +7.3 ps |
| Wire length | 565,905 um | 561,020 um |
| Cells, synthesized and placed | 30,219 and 35,983 | 30,055 and 35,590 |
| Static IR drop, VDD and VSS | 2.61% and 1.39% | 2.45% and 1.34% (`ir` variant) |

The macro clock pins toggle only in the access cycles. Over the workload's
7,212 cycles (run signoff-11, `python3 checks/report_power.py` on its build
folder):

| Macro | Accesses a cycle | Clock edges a cycle, release 1.2 | Clock edges a cycle, release 1.2.1 |
|---|---|---|---|
| `u_cp0` to `u_cp3`, each | 0.0180 (reads) | 2 | 0.0361 |
| `u_cp4`, `u_cp5`, each | 0 | 2 | 0 |
| line buffer | 0.0340 (0.0159 reads, 0.0180 writes) | 2 | 0.0679 |
| `u_exc_even`, `u_exc_odd` | 0.0073, 0.0072 (reads) | 2 | 0.0147, 0.0144 |

Setup has less slack than in release 1.2 because the leakage stage spends it.
It raises cells until setup at SS reaches 25 ps by the flow's extraction
(specification, section Power). The static IR drop is judged in the power
variant `ir`, which adds each macro's figure of the specification to its
power on the workload (2.5 mW for each 256x128, 3 mW for the 64x256), since
the gated workload draws far less. On the workload alone the drop is 2.10%
on VDD and 1.20% on VSS.

`rtl/`, `model/` and `tb/` hold release 1.2.1. Releases 1.0, 1.1 and 1.2
are built by make from their release commits (bc42053, d304040, 8357330),
which it takes from the repository's history into `build/release/` (a clone
without that history cannot build them). `make release-1.2` builds release
1.2, whose own Makefile builds the other two. A release commit checked out
on its own fails sign-off's lock check, and that alone, because the lock now
holds the bench of release 1.2 and the commit's `tb/` is release 1.0's.

## State

Closed: the specification and design review (R1 to R58), the reference
model, the RTL at `GRAY_NODES` = 5 with the macro clock gates of release
1.2.1, the self-checking bench (locked), constraints for both modes,
synthesis, the flow to GDS with its spare cells, leakage recovery and
post-route ECO in both modes, the own checks, the hand-off views with their
own read-back check, the integration notes and the whole sign-off with its
faults, at release.

Open and noted:

- Five mutants survive. Each was looked at and none shows at the ports under
  the interface specification (runs/mutants-1.rst).
- The bench judges function alone. A macro clock gate whose enable were held
  on would clock its macro in every cycle and change only the power, which
  the bench cannot see. Sign-off's power of each macro shows it.
- Power and IR drop rest on the macros' typical-only Liberty, and IR drop on
  the assumed bump pitch of the integration notes, which the chip level must
  confirm.
- The tightest hold is the memory access unit's write data into `u_cp5`,
  +7.3 ps at FF, since each macro is now clocked through its gate.
- The own `scan_en` check reads less setup than sign-off on the same path
  (+1,754.5 against +1,772.4 ps at SS). The cause is the extraction, as in
  release 1.2 (specification, section Modes).
- The SPEF views of SS and FF, written from one set of extraction rules,
  differ in about two hundred values in the sixth digit.
- The masks of release 1.2.1 were not compared with those of release 1.2,
  since every cell is new.
- The scan test reads each flop's polarity from the netlist, so a single
  inverter added on a scan net would change the expected pattern rather
  than fail it. The lockup latches are not probed themselves (run scan-2).
- A capture cycle of a scan test can write the memories, so they must be
  loaded again after one (design review, cases of R33 to R35).
- The spare-cell stage does not judge the spares' share of the placed cells,
  since it runs before repair and the clock tree add theirs. In the final
  layout the 624 spares are 1.75% of the placed cells.
- The design is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `model/` | bit-exact reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench (locked), reset and scan benches, macro models, the open items (`tb/pending`) |
| `tests/cases/` | generated input and expected vectors with their generator |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | one layout script a stage, with its settings, and the view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration with its two power variants, locked limits, feed points |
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
| `make place` | synthesis and the flow through detailed placement, spare cells included |
| `make release-1.2` | the routed database and views of release 1.2 from its release commit, which builds releases 1.0 and 1.1 |
| `make route` | on through the clock tree, routing, leakage recovery and the post-route ECO, to the final database, GDS and pictures |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the spare-cell list in `build/views/` |
| `make check-views` | the views read back at a small top and against the routed database (runs/views-2.rst) |
| `make report-port-arcs` | the worst arc of each port group in the Liberty models, for the integration notes |
| `make check-scan-enable` | `scan_en` timed in shift from its pin at SS and FF |
| `make signoff-ir` | sign-off's power and IR drop in the `ir` variant, each macro at its specification figure |
| `make signoff` | all of the above, the whole sign-off in both power variants, then the own checks |
| `signoff run signoff/albula_dmr.toml --release` | after `make signoff`, the release run: every check again, with the faults that need the routed database planted |

An own check runs on the files as built, without remaking them, with
`AS_BUILT=1`, as the sign-off faults do after planting a bad input.
