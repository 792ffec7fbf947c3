# Albula-DMR

Albula-DMR is the spline demura engine of a phone OLED display driver. It adds
a per-channel mura correction to a stream of 10-bit RGB pixels, one pixel per
cycle at 1.125 GHz, with a fixed latency of 13 cycles. Corrections come from
bicubic B-spline surfaces over a control grid at five gray nodes and from a
list of outlier pixels, loaded by the chip's MCU over AXI4-Lite. The block,
`albula_dmr`, is hardened flat in ASAP7 with nine SRAM macros along its south
edge and the pixel datapath placed in bit slices above them.

![release 1.2 layout, cells coloured by unit, spare cells in magenta, spares in use in cyan](runs/albula_dmr.release.small.png)

This is release 1.2 of `albula_dmr`, signed off under the specification's
limits. It is release 1.1 with a change of the metal layers alone: a write
to the read-only registers `CONFIG` and `ID` is answered SLVERR and changes
nothing, and `ID` reads 0xD3A1_0012. The new logic is 13 spare cells that
release 1.1 had placed, and the revision comes from its tie pairs. Every
cell, the fill, the supply wiring, the clock tree, the pins and the outline
of release 1.1 are unchanged. From a clean checkout of commit 8357330,
`make signoff` passed with SIGNOFF PASS and every own check passing (run
signoff-9), and `signoff run signoff/albula_dmr.toml --release`, which also
plants the twelve faults and allows nothing open, passed (run release-1.2).
The frozen check compares the layout with release 1.1. `signoff/pending` is
empty. runs/release-1.2.rst records both runs with the lines of their
reports, and the figures below come from them and from run signoff-8, which
renewed runs/signoff.csv on the same layout (its final database is equal
byte for byte). The commits after 8357330 change documentation only. The
routed picture is runs/albula_dmr.routed.png.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS 0.63 V 100 C | 888.889 ps, 27 ps uncertainty | +53.0 ps | signoff-9 |
| Hold, func, FF and SS | 8 ps uncertainty | +9.5 ps (FF), +26.9 ps (SS) | signoff-9 |
| Setup and hold, shift at 200 MHz | `scan_en` switching, resets timed | +1,625.8 ps (SS), +9.5 ps (FF) | signoff-9 |
| `scan_en` tree, shift | setup and hold at SS and FF | +1,588.8 ps setup (SS), +16.3 ps hold (FF) | signoff-9 (`check-scan-enable`) |
| Pixel throughput | 1 pixel a cycle | 1.0 in the sustained workload | signoff-9 (bench) |
| Pixel latency | at most 13 cycles, equal for all | 13 in every run, spread 0 | signoff-9 (bench) |
| Bit-exact output | against the model | every output cycle of eleven runs | signoff-9 (bench) |
| SLVT share | at most 25% of cells | 17.6% of 35,983 | signoff-9 (`check-vt-routed`) |
| Outline | 2:1 at 53% starting utilization | 268.920 by 134.460 um (36,159 um2), 52.95% at the floorplan | signoff-9 |
| Slot deviation | 1.5 um after routing | 0.000 um, 4,563 registers | signoff-9 (`check-slots-routed`) |
| Pin order | slice bit order, west and east | matches | signoff-9 (`check-slots-routed`) |
| Routing layers | signals on M1 to M7 | M2 to M7 | signoff-9 |
| Static IR drop | 3% per rail | VDD 2.61% (16.4 mV), VSS 1.39% (8.76 mV) | signoff-9 |
| Port register skew | 5% of the period or 30 ps | 9.8 ps from the tree's mean | signoff-9 (`check-clocks`) |
| Scan | eight chains, balanced | 922, 922 and six of 921, each against the stitch record; memories unchanged | signoff-9 (`scan-routed`) |
| DRC, LVS | no error beyond a stock block's | pass, pass | signoff-9 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-9 |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | signoff-9 |
| Power on the workload | | 45.2 mW, an estimate (typical-only macro views) | signoff-9 |
| Cells | ceiling 67,000 (plan about 33,500 placed) | 30,219 synthesized (release 1.2 RTL), 35,983 placed | signoff-9 |
| Frozen against release 1.1 | base layers, clock tree, ports, pins, pin order, outline, V0 | 0 changes on each; figures 2 cells added and 2 removed (the tie cells, see below), 0 resized, 0 moved, 41 nets rerouted | signoff-9 |
| Mask layers against release 1.1 | metal and vias only | M2 to M7 and V1 to V6 differ; M1, every layer below it, M8 and M9 do not | signoff-9 (`check-masks`) |
| Hand-off views | model port slack equal to flat timing within 5 ps | within 1.0 ps at SS and FF | signoff-9 (`check-views`) |

## Release 1.2 against release 1.1

| | Release 1.1 (signoff-7) | Release 1.2 (signoff-9) |
|---|---|---|
| Write to `CONFIG` or `ID` | OKAY, no effect | SLVERR, no effect |
| `ID` | 0xD3A1_0011 | 0xD3A1_0012 |
| Spare cells in use | none of 624 | 13 (clusters `spare_15` and `spare_16`) |
| Setup, func, SS | +53.0 ps | +53.0 ps |
| Setup at the reply error register, SS | +157.4 ps | +103.1 ps (run metal-eco-2) |
| Hold, func, FF | +9.5 ps | +9.5 ps |
| Power on the workload | 45.21 mW | 45.21 mW |
| Wire length | 565,623 um | 565,905 um |
| Placed cells, SLVT share | 35,983, 17.6% | unchanged |

The change is the stage `flow/metal_eco.tcl` on the routed database of
release 1.1, then the post-route ECO in both modes in its metal-only form
(repair only with spare cells, a stop on any setup miss; neither mode found
anything to repair) and a finish that keeps the fill, in
`build/metal_eco/flow`. It rewires revision bits 0 and 1 to their other tie
cell and joins 13 spares. The stage routes the 37 nets whose pins changed,
and the router redrew 3 neighbouring nets. The specification, section
Metal-only ECO, and runs/metal-eco-1.rst and runs/metal-eco-2.rst describe
it, with the slack of every changed endpoint before and after. The mask
layers that differ between the two GDS files are M2 to M7 and V1 to V6. M1,
whose pins the new V1 vias land on, and every layer below it are unchanged.
Sign-off's frozen check counts two cells added and two removed although none
was: it leaves a cell with no connected pin out of its netlist, and the
revision change opened the output of one tie cell of each changed pair and
joined the other. Its base-layer item and the stage's own comparison find
every cell in place.

`rtl/`, `tb/` and `model/` are release 1.0 as frozen. The RTL, model and
bench of release 1.2 are the two patches in `eco/`, `id_register.patch`
(release 1.1) and `readonly_write.patch` (release 1.2), which make applies in
that order to a copy in `build/eco/src`; `make eco-source` writes it. The
routed databases of releases 1.0 and 1.1 are built by make from their release
commits, bc42053 and d304040, which it takes from the repository's history
into `build/release/` (a clone without that history cannot build them).
`make release-1.1` builds both; release 1.1 builds release 1.0 inside its own
tree as well, and make checks that the two release 1.0 databases are equal.
Each release commit still runs its own sign-off (`git checkout d304040 &&
make signoff`).

## State

Closed: the specification and design review (R1 to R51), the reference
model, the RTL at `GRAY_NODES` = 5 with the patches of releases 1.1 and 1.2,
the self-checking bench, constraints for both modes, synthesis, the flow to
GDS with its post-route ECO in both modes, the functional ECO of release
1.1, the metal-only ECO of release 1.2, the own checks, the hand-off views
with their own read-back check, the integration notes and the whole sign-off
with its faults, at release.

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
- Sign-off's frozen figures give 2 cells added and 2 removed for release
  1.2, which added and removed none (the tie cells whose outputs the
  revision change opened and joined; see above). The base-layer item reads
  0 changes.
- The ECO stage's own guards (a cell or a supply wire that differs from
  release 1.1, an open pin on a used spare) were not run on a bad input. The
  frozen check and the mask check hold the cells and the base layers
  independently, but the supply wiring above M1 is compared by the stage
  alone.
- The reply data registers lost up to 17.7 ps of setup at SS to the loads of
  the release 1.2 logic; the tightest keeps +62.3 ps (run metal-eco-2).
- The scan test reads each flop's polarity from the netlist, so a single
  inverter added on a scan net would change the expected pattern rather
  than fail it; the lockup latches are not probed themselves (run scan-2).
- A capture cycle of a scan test can write the memories, so they must be
  loaded again after one (design review, cases of R33 to R35).
- Sign-off's bench check took 46 s of wall time on an idle machine
  (`make bench` after run signoff-8), against the 40 s that the bench is
  held to. Compiling the simulator's C++ takes 39 s of it and Verilating
  5 s; the eleven runs simulate in about 1 s.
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
| `eco/` | the patches of releases 1.1 and 1.2 to the RTL, model and bench of release 1.0 |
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
| `make place` | synthesis and the flow through detailed placement, on the frozen RTL |
| `make release-1.1` | the routed databases of releases 1.0 and 1.1, each from its release commit |
| `make route` | on through the metal-only ECO of release 1.2 and its post-route ECO, to the final database, GDS and pictures |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the spare-cell list in `build/views/` |
| `make check-views` | the views read back at a small top and against the routed database (runs/views-2.rst) |
| `make report-port-arcs` | the worst arc of each port group in the Liberty models, for the integration notes |
| `make check-scan-enable` | `scan_en` timed in shift from its pin at SS and FF |
| `make report-changed-paths` | setup and hold of every endpoint that the release 1.2 change reaches, before and after |
| `make check-masks` | the release 1.1 and 1.2 GDS files compared layer by layer; fails outside the metal stack |
| `make eco-metal-probe` | the metal-only post-route ECO on a planted hold miss and a planted setup miss |
| `make signoff` | all of the above, the whole sign-off, then the own checks |
| `signoff run signoff/albula_dmr.toml --release` | after `make signoff`, the release run: every check again, with the faults that need the routed database planted |

An own check runs on the files as built, without remaking them, with
`AS_BUILT=1`, as the sign-off faults do after planting a bad input.
