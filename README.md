# Albula-DMR

Albula-DMR is the spline demura engine of a phone OLED display driver. It adds
a per-channel mura correction to a stream of 10-bit RGB pixels, one pixel per
cycle, with a fixed latency of 13 cycles. Corrections come from bicubic
B-spline surfaces over a control grid at five gray nodes and from a list of
outlier pixels, loaded by the chip's MCU over AXI4-Lite. The block,
`albula_dmr`, is hardened flat in ASAP7 with its SRAM macros along its south
edge and the pixel datapath placed in bit slices above them. It comes in four
levels from one RTL: the speed grades `albula_dmr` at 1.125 GHz and
`albula_dmr_1g25` at 1.25 GHz, which carries 240 Hz panel modes, the compact
derivative `albula_dmr_compact`, the 1.125 GHz grade in a 3:2 outline 15%
smaller, and the low-leakage derivative `albula_dmr_lp`, a drop-in for the
1.125 GHz grade with five wider memories instead of nine and a third less
leakage for the always-on display mode.

![the low-leakage derivative of release 1.8.1, cells coloured by unit, spare cells in magenta, the five macro clock gates ringed in yellow](runs/albula_dmr_lp.release.small.png)

This is release 1.8.1 of `albula_dmr`. Release 1.8 makes `s_axi_bvalid`
and `s_axi_rvalid` low at every `axi_clk` edge at which `axi_rst_n` is low,
as the AXI reset rule asks of a slave, by gating both outputs with the pin
(specification, section Clocks and resets; run reset-1), and lays all four
levels out anew. Release 1.8.1 keeps that RTL and feeds the low-leakage
derivative's memory clock gates from the tree net that gives the macros'
inputs 20 ps of hold at FF, since its macros take their write data from
their own capture registers beside them (specification, section Macro clock
gates; run lp-3). The derivative then needs no hold buffer on a macro pin
and routes at 54.27%, inside the own floorplan check's band of 53% plus or
minus 1.5 points. The other three levels keep their layouts of release 1.8
bit for bit.

Release 1.8.1 is commit 98096c1. The commits after it add the tree stage's
check of the final feeds (273d0dc, with which the derivative's database
rebuilds bit for bit), the documents, the run records and the README.
From a clean checkout of 98096c1, with release 1.2 built from its commit
for the frozen check, the four levels built in 21 minutes
(`20_finish.odb` c562c3da... for the 1.125 GHz grade, 6b24d190... at
1.25 GHz and 21f527ee... compact, as in release 1.8, and 956d2ea6... low
leakage). `make signoff` (run signoff-27, 92 minutes, with `--record`, which
renewed runs/signoff.csv) gave SIGNOFF PASS at all four levels, and every
own check passed, so all four levels are signed off. `signoff run
signoff/NAME.toml --release`, which also compares the record, plants the
faults of each level and allows nothing open, passed for all four levels,
fourteen faults caught in each (run release-1.8.1).
runs/release-1.8.1.rst records these runs. No ECO script or metal patch
applies to these layouts; the functional ECO of release 1.1 and the
metal-only ECO of release 1.2 run from their release commits, d304040 and
8357330 (`make release-1.2` builds both). Every figure below
is from run signoff-27.

| Target | Limit | 1.125 GHz (`albula_dmr`) | 1.25 GHz (`albula_dmr_1g25`) | Compact (`albula_dmr_compact`) | Low leakage (`albula_dmr_lp`) |
|---|---|---|---|---|---|
| Setup, func, SS 0.63 V 100 C | 888.889 or 800 ps, 27 ps uncertainty | +18.4 ps | +20.0 ps | +26.7 ps | +27.8 ps |
| Hold, func, FF and SS | 8 ps uncertainty | +9.4 ps (FF), +28.5 ps (SS) | +9.2 ps (FF), +29.1 ps (SS) | +6.8 ps (FF), +28.2 ps (SS) | +10.0 ps (FF), +31.9 ps (SS) |
| Setup and hold, shift at 200 MHz | `scan_en` switching, resets timed | +1,742.9 ps (SS), +9.4 ps (FF) | +1,809.9 ps (SS), +9.2 ps (FF) | +1,807.0 ps (SS), +2.0 ps (FF) | +1,786.3 ps (SS), +10.0 ps (FF) |
| `scan_en` tree, shift | setup and hold at SS and FF | +1,724.4 ps setup (SS), +44.4 ps hold (FF) | +1,831.3 ps setup (SS), +32.4 ps hold (FF) | +1,858.0 ps setup (SS), +41.4 ps hold (FF) | +1,922.9 ps setup (SS), +84.5 ps hold (FF) |
| Pixel throughput | 1 pixel a cycle | 1.0 in the sustained workload | 1.0 | 1.0 | 1.0 |
| Pixel latency | at most 13 cycles, equal for all | 13 in every run, spread 0 | 13, spread 0 | 13, spread 0 | 13, spread 0 |
| Bit-exact output | against the model | every output cycle of eleven runs | the same runs | the same runs | the same runs |
| Power on the workload | at most 30.0 mW | 17.43 mW, an estimate (typical-only macro views) | 19.57 mW, an estimate | 16.63 mW, an estimate | 16.83 mW, an estimate |
| Leakage at SS | at most 1.50 mW, 2.00 mW at 1.25 GHz and 1.00 mW in the low-leakage derivative | 1.487 mW, of which the macros 1.160 mW | 1.476 mW, of which the macros 1.160 mW | 1.428 mW, of which the macros 1.160 mW | 0.936 mW (limit 1.00 mW), of which the macros 0.645 mW |
| SLVT share | at most 25%, and 17.6% at 1.125 GHz | 6.31% of 36,274 | 4.49% of 36,885 | 3.67% of 35,273 | 4.30% of 37,459 |
| Static IR drop | 3% per rail, each macro at its specification figure | VDD 2.42%, VSS 1.34% (2.5 and 3 mW a macro) | VDD 2.69%, VSS 1.39% (2.78 and 3.33 mW) | VDD 1.44%, VSS 1.35% (2.5 and 3 mW), feed points on the M8 crossings | VDD 1.62%, VSS 1.33% (5.0 and 3 mW), feed points on the M8 crossings |
| Outline | 2:1 at 53% starting utilization; the compact derivative 3:2 (1.49 to 1.51), at most 30,700 um2 | 268.920 by 134.460 um (36,159 um2), as release 1.2, 53.26% starting utilization | the same outline, 53.41% | 214.272 by 142.830 um (30,604.5 um2), width 1.5002 x height, 62.99% starting utilization | 268.920 by 134.460 um (36,159 um2), as the 1.125 GHz grade, 53.39% starting utilization |
| Routed utilization, own floorplan check | 53% plus or minus 1.5 points, the compact derivative 63% | 54.21% | 54.52%, reported without judging | 63.93% | 54.27% |
| Frozen against release 1.2 | ports, pins, pin order, outline; the compact derivative ports and pin order | 0 changes on each | 0 changes on each | 0 changes on ports and pin order | 0 changes on each |
| Slot deviation | 1.5 um after routing | 0.000 um, 4,587 registers | 0.000 um, 4,587 registers | 0.000 um, 4,587 registers | 0.000 um, 4,587 registers |
| Pin order | slice bit order, west and east | matches | matches | matches | matches |
| Routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Port register skew | sign-off's bound; 30 ps in the own check, every port register of both modes | 11.2 ps func, 17.0 ps shift (sign-off), 15.8 ps (own check) | 10.5 ps func, 11.0 ps shift (sign-off), 10.8 ps (own check) | 11.3 ps func, 11.6 ps shift (sign-off), 11.8 ps (own check) | 10.7 ps func, 12.1 ps shift (sign-off), 13.8 ps (own check) |
| Clock pin slew | 60 ps at TT | 41.5 ps | 39.9 ps | 49.1 ps | 40.5 ps |
| Scan | eight chains, balanced | four of 940 and four of 939, each against the stitch record; memories unchanged | the same | the same | four of 936 and four of 935, each against the stitch record; memories unchanged |
| DRC, LVS | no error beyond a stock block's | pass, pass | pass, pass | pass, pass | pass, pass |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | 28 of 30 and 17 of 20 | 28 of 30 and 17 of 20 | 28 of 30 and 17 of 20 |
| Cells | ceiling 67,000 | 30,641 synthesized, 36,274 placed | 30,950 synthesized, 36,885 placed | 30,641 synthesized, 35,273 placed | 32,165 synthesized, 37,459 placed |
| Hand-off views | model port slack equal to flat timing within 5 ps | within 1.3 ps at SS and FF | within 1.7 ps at SS and FF | within 1.9 ps at SS and FF | within 0.9 ps at SS and FF |

All figures are sign-off's on the final layout of each level, but the
`scan_en` tree, the own port register check, the SLVT share, the slots, the
scan test and the views, which come from the own checks of the same run. IR
drop is judged in the power variant `ir` (`make signoff-ir`). The compact
derivative's limits take the place of the requirements' 2:1 outline at 53%
for that level (review R68).

## Three and four gray nodes

The trials are not released levels: the 1.125 GHz grade's netlists at
N = 3 and 4 were laid out to global routing and judged there, with no
detailed routing or full sign-off (run sizing-1). N = 5 is the grade as
released. Placed figures are at SS with ideal clocks and placement
parasitics, scan flops, clock gates, OCV and uncertainty in; FF for hold.

| | N = 3 | N = 4 | N = 5 |
|---|---|---|---|
| Sizing bench on the RTL, grade's and wide memories: registers, seven cases bit-exact with the sticky status, vertical pass | pass, pass | pass, pass | pass, pass |
| Sizing bench on the locked cases, beside the locked bench | not run | not run | pass |
| Wide-memory bench (`make test-memories`) | pass | pass | pass |
| Latency, spread, pixels out a valid input (full and 64% load) | 13, 0, 1.0 | 13, 0, 1.0 | 13, 0, 1.0 |
| Vertical pass, cycles a line | 242 | 320 to 321 | 398 |
| Sign-off's bench and coverage with the sizing bench alone, lines and branches | 99.79%, 98.52% | 99.79%, 98.52% | not run (the locked bench: 100%, 100%) |
| Synthesized cells and registers, grade's memories | 27,303, 6,506 | 29,334, 7,011 | 30,320, 7,516 |
| Synthesized cells, wide memories | 29,213 | 30,514 | 32,224 |
| Equivalence of netlist and RTL | proved, both organizations | proved, both organizations | proved (sign-off) |
| Sizing bench on the synthesized netlist | pass, both organizations | pass, grade's | not run |
| Placed cells, starting and placed utilization in the frozen outline | 30,986, 51.53%, 51.88% | 33,350, 52.39%, 52.79% | 34,172, 53.20%, 53.69% |
| Placed setup, func and shift; hold at SS and FF | +22.8, +1,764.3; +16.9, +2.2 ps | +19.4, +1,808.5; +18.9, +2.2 ps | -14.2, +1,352.0; +18.9, +2.2 ps |
| Setup at global routing after repair; edges over the adjusted capacity, all with free tracks | +23.1 ps; 753 | +20.0 ps; 1,596 | +12.8 ps; 2,506 |
| Slot deviation after placement, pin order, scan chains | 0.000 um, matches, 8 of 813 to 814 | 0.000 um, matches, 8 of 876 to 877 | 0.000 um, matches, 8 of 939 to 940 |
| Sign-off's early run on the placed database, grade's limits | PARTIAL, 5 of 5 passed | PARTIAL, 5 of 5 passed | in CI |
| Detailed routing, sign-off, power, IR drop, scan shift, views | not run | not run | released |

Fewer nodes narrow the column window, the bracket selects and the exception
slots while the multipliers stay, so the placed slack grows and congestion
falls, and the utilization in the fixed outline drops by about 0.9 points a
node. A derivative at three or four nodes keeps the ports, pins, latency,
address map and `ID` rules (software reads N from `CONFIG`), and needs its
own layout to routing and sign-off (integration notes, section Three and
four gray nodes).

## The low-leakage derivative against the 1.125 GHz grade

The grade is release 1.3 (run signoff-17), the derivative release 1.5 (run
signoff-22). Power is sign-off's on the workload at SS and an estimate,
since the macro views are typical-only, and so is the macros' leakage of
128.9 uW an instance. Utilization is given as sign-off counts it (cells,
taps and macros over the core) and as the own floorplan check does, which
leaves out the taps.

| | 1.125 GHz grade | Low-leakage derivative |
|---|---|---|
| Macros | 8 `fakeram_256x128`, 1 `fakeram7_64x256` | 4 `fakeram7_256x256`, 1 `fakeram7_64x256` |
| Die | 268.920 x 134.460 um, 36,159 um2 | the same |
| Core | 264.600 x 130.140 um, 34,435 um2 | the same |
| Starting utilization | 53.20% | 53.39% |
| Routed utilization, sign-off and own check | 54.5% and 54.11% | 54.62% and 54.26% |
| Pin channels of the macro row | 18.576 um | 18.738 um |
| Wire length | 559,554 um | 589,749 um |
| Worst setup, func SS | +23.9 ps | +25.6 ps |
| Worst hold, func FF | +9.9 ps | +8.9 ps |
| Leakage at SS | 1.452 mW | 0.937 mW |
| of the macros | 1.160 mW | 0.645 mW |
| of the standard cells | 0.292 mW | 0.292 mW |
| Power on the workload | 17.21 mW | 16.74 mW |
| macros | 1.56 mW | 0.93 mW |
| clock tree and gates | 2.06 mW | 2.03 mW |
| sequential | 7.02 mW | 7.06 mW |
| combinational | 6.57 mW | 6.72 mW |
| Cells by Vt, SLVT, LVT and RVT | 1,597 (4.5%), 10,912, 23,366 | 1,610 (4.3%), 10,524, 25,508 |
| Cells, synthesized and placed | 30,320 and 35,875 | 32,224 and 37,642 |
| Static IR drop, VDD and VSS (`ir` variant), the grade's own feed points | 2.45% and 1.34% | |
| the same, feed points on the M8 crossings | 1.62% and 1.34% | 1.62% and 1.29% |
| Static IR drop on the workload | 2.10% | 1.52% |

The macros' leakage falls by 0.515 mW, as the count of macros falls from
nine to five, and the cells leak the same, since the leakage stage spends
the slack of both layouts down to its 25 ps. The derivative places 1,767
more cells: the commit's merge loads the staging word into the capture
registers beside each macro, which takes about 1,000 multiplexers, and the
capture registers drive 1,024 macro data inputs with their hold buffers
(run lp-2). Its macro power on the workload is lower because five macros
draw clock and leakage instead of nine. Its feed points stand on the M8
crossings of the grade's straps, as the compact derivative's do; on that
rule the grade's own VDD drop reads 1.62% instead of 2.45% (`make
signoff-ir-crossings` on its released layout, no layout change).

## The compact derivative against the 1.125 GHz grade

The grade is release 1.3 (run signoff-17), the derivative release 1.4 (run
signoff-20), from the same synthesized netlist. Power is sign-off's on the
workload at SS and an estimate, since the macro views are typical-only.

| | 1.125 GHz grade | Compact derivative |
|---|---|---|
| Die | 268.920 x 134.460 um, 36,159 um2 | 214.272 x 142.830 um, 30,604.5 um2 (-15.4%) |
| Core | 264.600 x 130.140 um, 34,435 um2 | 209.952 x 138.510 um, 29,080 um2 |
| Starting utilization | 53.20% | 62.93% |
| Routed utilization, sign-off (cells, taps and macros) | 54.5% | 64.8% |
| Routed utilization, own floorplan check (cells and macros, no taps) | 54.11% | 64.38% |
| Pin channels of the macro row | 18.576 um | 7.668 um |
| Wire length | 559,554 um | 501,992 um |
| Worst setup, func SS | +23.9 ps | +24.8 ps |
| Worst hold, func FF | +9.9 ps | +9.5 ps |
| Power on the workload | 17.21 mW | 16.81 mW |
| macros | 1.56 mW | 1.56 mW |
| clock tree and gates | 2.06 mW | 1.96 mW |
| sequential | 7.02 mW | 6.97 mW |
| combinational | 6.57 mW | 6.33 mW |
| Leakage at SS | 1.452 mW | 1.464 mW |
| of the standard cells | 0.292 mW | 0.304 mW |
| Cells by Vt, SLVT, LVT and RVT | 1,597 (4.5%), 10,912, 23,366 | 1,784 (4.8%), 11,533, 23,654 |
| Cells, synthesized and placed | 30,320 and 35,875 | 30,320 and 36,971 |
| Static IR drop, VDD and VSS (`ir` variant) | 2.45% and 1.34% | 1.61% and 1.50% |
| Static IR drop on the workload | 2.10% | 1.49% |

The derivative's shorter wire and lower switching power come from the
shorter band, 210 um instead of 265 um. It places 1,096 more cells, most
of them hold buffers of the macro inputs and repair buffers in the narrower
channels. Its VDD drop is lower than the grade's with a sixth fewer bumps
because its feed points stand on the M8 crossings of their rail, while the
grade's VDD points lie 5 um from them (run compact-2): the supply solver
reads a point between two crossings as far more resistive than the metal.

## Release 1.3 against release 1.2.1

Power is sign-off's on the workload at SS and an estimate, since the macro
views are typical-only. Release 1.2.1 is run signoff-11, release 1.3 run
signoff-17. At 1.25 GHz the workload's window holds the same 7,212 cycles,
four line starts and no frame start.

| | Release 1.2.1 | 1.3, 1.125 GHz | 1.3, 1.25 GHz |
|---|---|---|---|
| Worst setup, func SS | +22.5 ps | +23.9 ps | +26.0 ps |
| Worst hold, func FF | +7.3 ps | +9.9 ps | +10.4 ps |
| Power on the workload | 17.14 mW | 17.21 mW | 19.52 mW |
| macros | 1.56 mW | 1.56 mW | 1.60 mW |
| clock tree and gates | 2.12 mW | 2.06 mW | 2.34 mW |
| sequential | 6.98 mW | 7.02 mW | 7.87 mW |
| combinational | 6.48 mW | 6.57 mW | 7.71 mW |
| Leakage at SS | 1.455 mW | 1.452 mW | 1.494 mW |
| of the standard cells | 0.295 mW | 0.292 mW | 0.334 mW |
| Cells by Vt, SLVT, LVT and RVT | 1,771 (5.0%), 10,301, 23,518 | 1,597 (4.5%), 10,912, 23,366 | 1,729 (4.7%), 13,018, 22,470 |
| Cells, synthesized and placed | 30,055 and 35,590 | 30,320 and 35,875 | 31,034 and 37,217 |
| Wire length | 561,020 um | 559,554 um | 587,559 um |
| Static IR drop, VDD and VSS (`ir` variant) | 2.45% and 1.34% | 2.45% and 1.34% | 2.71% and 1.47% |
| Static IR drop on the workload | 2.10% | 2.10% | 2.32% |

Setup ends near 25 ps in every layout because the leakage stage spends the
rest (specification, section Power). At 1.25 GHz the horizontal evaluator,
the gray interpolator's fraction product and the vertical evaluator's half
products keep paths under that margin after routing, where the stage swaps
nothing (run speed-3). A fourth change, Booth codes of the horizontal
evaluator's weights, raised the 1.25 GHz grade's slack before the leakage
stage from +20.4 to +32.4 ps but broke the 1.125 GHz grade's leakage, and
was withdrawn (run speed-2).

`rtl/` holds release 1.3's RTL, which release 1.4 keeps, to which
release 1.5 adds the low-leakage derivative's memories under the define
`DMR_WIDE_MEMORIES`, and release 1.6 the define `DMR_GRAY_NODES` with its
range check; `model/` and `tb/` hold release 1.3's. Releases 1.0,
1.1 and 1.2 are built by make from their release commits (bc42053,
d304040, 8357330), which it takes from the repository's history into
`build/release/` (a clone without that history cannot build them). `make
release-1.2` builds release 1.2, whose own Makefile builds the other two.
Release 1.2.1 (098e3f9) was built and signed off from a clean checkout of
its commit (run signoff-13). Release 1.3 (7162453), release 1.4 (84e960d)
and release 1.5 (ca156ed), built again from fresh clones of their commits,
give their final databases bit for bit (31671ae7... and 46ef8568... for the
grades, ff2f9f40... for the compact derivative of releases 1.4 and 1.5 and
f5346c8a... for the low-leakage derivative of release 1.5, run
release-1.6). Release 1.6 (63dc65d) was built and signed off from a clean
checkout of its commit, with the same four databases (runs signoff-24 and
release-1.6). A release commit
checked out on its own fails sign-off's lock check, and that alone, because
the lock now holds the bench of release 1.2, which the commit's `tb/` before
release 1.2.1 does not have, the limits of the 1.25 GHz grade, which no
commit before release 1.3 has, those of the compact derivative, which no
commit before release 1.4 has, and those of the low-leakage derivative,
which no commit before release 1.5 has.

## Port register skew

Every register on a port path must be clocked within 30 ps of its tree's
mean arrival, the smaller of 5% of the period and 30 ps (specification,
section Clock tree). In `func` that covers the pixel and AXI port
registers and the first and last flops of the scan chains, and in `shift`,
where `scan_en` and the resets are timed, every register. Sign-off judges
the same registers against the larger figure (40 ps at 800 ps, 44.4 ps at
888.889 ps, 250 ps in `shift`). The 1.25 GHz grade's tree builder has 15 ps
of skew limit and balances its gated and leaf groups (run clock-1); the
other levels keep 30 ps and no balancing, and their new layouts stay within
the limit. The figures are those of run signoff-27, at the worst of SS, TT
and FF.

| Level | Sign-off, func | Sign-off, shift | Own check, both modes |
|---|---|---|---|
| 1.125 GHz | 11.2 ps | 17.0 ps | 15.8 ps, PASS |
| 1.25 GHz | 10.5 ps | 11.0 ps | 10.8 ps, PASS |
| Compact | 11.3 ps | 11.6 ps | 11.8 ps, PASS |
| Low leakage | 10.7 ps | 12.1 ps | 13.8 ps, PASS |

The own check reads the views' parasitics and sign-off its own extraction.

## State

Closed: the specification and design review (R1 to R107), the reference
model, the RTL at `GRAY_NODES` = 5 in two speed grades, the compact
derivative and the low-leakage derivative with its wide memories, the
sizing range at three and four gray nodes in both memory organizations as
trials to global routing (run sizing-1), the self-checking bench (locked),
the own bench of the wide memories and the sizing bench, the AXI reset
test and the `BUSY` timing test, constraints for both modes and grades,
synthesis, the flow to GDS with its spare cells, leakage recovery and
post-route ECO in both modes, the clock tree with the port register rule
met in both modes at every level, the own checks, the hand-off views of all
four levels with their own read-back check, the integration notes, and
sign-off with SIGNOFF PASS at all four levels. `make signoff` passes at all
four levels, every own check included (run signoff-27), so the design is
signed off.

Open and noted:

- No level at three or four gray nodes is released. Their trials stop at
  global routing: there, after the stage's repair, N = 3 has six hold
  buffers with slews of 323 to 402 ps against the 320 ps limit, and both
  settings have two shift hold endpoints (-4.5 and -4.8 ps at SS with
  placement parasitics), which the grade leaves to its post-route stages;
  those stages were not run at N < 5 (run sizing-1).
- At N = 3 a line of consecutive pixels never has a window fetch on a pass
  write, so the pass's one-cycle wait is reached only by the gaps of the
  64% load case, once and not by design (specification, section Sizing).
- A level at fewer nodes would read the grade's `ID`; software tells N from
  `CONFIG` alone.
- The sizing bench's vertical pass test reads the evaluator's own signals,
  so it is compiled only for make (`SIZING_PROBES`); sign-off runs the
  sizing bench's port tests alone. On a netlist it cannot see a refused
  write, so an extra cycle there is accepted on trust.

- Five mutants survive the locked bench in each level (0, 29, 96, 104 and
  105; in the low-leakage derivative 0, 28, 95, 103 and 104). Survivor 96
  (95), `BUSY` without the exception queue's read and fetch stages, shows at
  the ports: `make test-busy-timing` catches it, and the fault
  `busy_without_queue_reads` plants it, but sign-off's mutant figures count
  the locked bench alone. The other four show nothing at the ports under the
  interface specification (runs/mutants-2.rst).
- `s_axi_bvalid` and `s_axi_rvalid` pass through a gate on the `axi_rst_n`
  pin, the block's one path from an input to an output, against the AXI
  rule on combinational paths, so that both are low throughout a reset
  (specification, section Clocks and resets). At the first edge after the
  pin falls they are low only if it fell at least the arc's delay before the
  edge, and a low pulse shorter than the minimum length is not allowed.
- The 1.125 GHz grade's leakage stage keeps 15 ps of setup, the other levels
  25 ps; with 25 ps the grade's new layout leaked 1.5259 mW against its
  limit of 1.50 mW (run reset-1).
- The bench judges function alone. A macro clock gate whose enable were held
  on would clock its macro in every cycle and change only the power, which
  the bench cannot see. Sign-off's power of each macro shows it.
- Power and IR drop rest on the macros' typical-only Liberty, and IR drop on
  the assumed bump pitch of the integration notes, which the chip level must
  confirm. The macro figures of the 1.25 GHz grade are the requirements'
  scaled by 10/9 to its clock. The derivative's drop also rests on the bump
  places that the integration notes give for it. It was not analysed for a
  bump grid shifted across the block, which can leave four VDD columns.
- The supply solver reads a feed point between two M8 crossings of its rail
  as far more resistive than the metal (run compact-2). The derivative's
  points stand on the crossings. The grades keep the points of their
  release, whose VDD rows lie 5 um from the crossings, so their VDD figures
  carry that pessimism.
- The compact derivative's pin channels are 7.668 um against the Floorplan
  section's 14 um, which the derivative's own check replaces with 7.5 um
  (specification, section Compact derivative). The own floorplan check
  reads its routed utilization as 63.93%, within 1.5 points of 63%; it
  leaves out the taps, which sign-off counts.
- The two corner arrangements of run compact-1 were laid out only to
  compare, and their settings are kept with the record.
- At 1.25 GHz the workload's power window holds no frame start, so its power
  is that of four lines of the same stream.
- The low-leakage derivative's shared-channel arrangement was laid out only
  to global routing, to compare (run lp-1), and its settings are kept with
  the record.
- The low-leakage derivative's own bench (`make test-memories-lp`) and its
  reset test around a commit judge the commit's outcome at the ports; where
  the Resets section leaves the response (OKAY or SLVERR) open, the bench
  accepts either and still requires the effect.
- The 1.25 GHz grade alone takes the tighter tree and the balancing of its
  register groups. The other levels keep the builder's tree, whose routed
  port registers lie within 15.8 ps of the mean in release 1.8.1; a later
  layout of any of them that leaves the port limit fails the own clock
  check (review R86).
- The low-leakage derivative's memory clock gates are fed for the macros'
  input hold on placement wires. Their clock pins are held to the tree's
  80 ps of slew there alone; after routing only the Liberty limit of 320 ps
  bounds them, and they read 29 to 68 ps (review R106, run lp-3). The other
  levels keep the feed two levels above the nearest register leaf, and the
  1.125 GHz grade's layout has 258 hold buffers on macro pins, 194 of them
  on the line buffer's data pins.
- The tree stage's group moves do not promise that every group ends within
  6 ps of the mean (review R88, run clock-1).
- The tightest hold at FF is +6.8 ps in `func` and +2.0 ps in `shift` in the
  compact derivative, from `s_axi_araddr[6]` to its register and from
  `rst_n` to its synchronizer's first stage, +9.4 ps in the 1.125 GHz grade
  (`s_axi_araddr[15]`), +9.2 ps in the 1.25 GHz grade and +10.0 ps in the
  low-leakage derivative.
- The own `scan_en` check reads less setup than sign-off on the same path,
  from the extraction, as in release 1.2 (specification, section Modes).
- The SPEF views of SS and FF, written from one set of extraction rules,
  differ in a few values in the sixth digit.
- The masks of release 1.3 were not compared with those of release 1.2,
  since every cell is new.
- The scan test reads each flop's polarity from the netlist, so a single
  inverter added on a scan net would change the expected pattern rather
  than fail it. The lockup latches are not probed themselves (run scan-2).
- A capture cycle of a scan test can write the memories, so they must be
  loaded again after one (design review, cases of R33 to R35).
- The spare-cell stage does not judge the spares' share of the placed cells,
  since it runs before repair and the clock tree add theirs.
- Sign-off's RTL check proves the netlist against the RTL but for 1,096 of
  24,015 compare points, the memory access unit's read lane among them,
  which it covers by 64 random runs of 20,000 cycles (run signoff-27, the
  1.125 GHz grade). Equivalence of the final netlist with the synthesized
  one is a full proof.
- The design is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes |
| `model/` | bit-exact reference model and its self-checks |
| `rtl/` | SystemVerilog, one module per file; the low-leakage derivative's memories under the define `DMR_WIDE_MEMORIES`, the gray node count from `DMR_GRAY_NODES` |
| `tb/` | self-checking testbench (locked), reset and scan benches, macro models, the open items (`tb/pending`) |
| `tests/` | the own benches of the wide memories, of the gray node count, of the AXI reset and of the `BUSY` timing, the walk of the four-row reads, generated input and expected vectors with their generator (`tests/cases/`, at three to five nodes in `tests/cases/nodesN/`), planted faults (`tests/faults/`) |
| `constraints/` | SDC for the functional and scan shift modes, and each speed grade's clock periods |
| `flow/` | one layout script a stage, with its settings, each derivative's settings and those of its trial arrangements, and the view scripts |
| `checks/` | the project's own checks of what sign-off does not measure |
| `signoff/` | sign-off configuration of each level with its two power variants, the settings all share and those of the grades, locked limits, feed points, and the configurations of the trials at three and four gray nodes |
| `runs/` | run table, run records, figures of the last sign-off, layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the ASAP7 platform of the installed flow (`FLOW_HOME`), the
tools listed in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off. Everything is built under `build/`. Each make target
builds the 1.125 GHz grade, with `GRADE=1g25` the 1.25 GHz grade under
`build/1g25/`, with `GRADE=compact` the compact derivative under
`build/compact/`, and with `GRADE=lp` the low-leakage derivative under
`build/lp/`; `make signoff` runs the four levels in turn. `GRADE=n3` and
`n4` build the 1.125 GHz grade at three and four gray nodes, and
`GRADE=lp_n3` and `lp_n4` the wide memories at those counts, as trials
under `build/GRADE/`.

The test command is `bash .ci/run`. It runs each step of `make ci-steps`:
the bench, coverage and mutants through sign-off, the model's and the own
checks' self-tests, the four-state reset check, the AXI reset test and the
`BUSY` timing test, the flow through global
placement with its placement checks, the floorplan targets, the early
sign-off on the placed design, and the equivalence of its netlist with the
RTL, then the bench and the flow steps again for the 1.25 GHz grade, the
compact derivative and the low-leakage derivative, which also runs its own
bench of the wide memories, the walk of its four-row reads, the four-state
check and the two tests above, and last the sizing benches at three and four gray nodes
in both memory organizations, the wide-memory bench at both, and the
synthesis at three with its equivalence. The four levels and the sizing
steps run side by side, each group's steps one after the other. It ends
with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make place` | synthesis and the flow through detailed placement, spare cells included |
| `make release-1.2` | the routed database and views of release 1.2 from its release commit, which builds releases 1.0 and 1.1 |
| `make route` | on through the clock tree, routing, leakage recovery and the post-route ECO, to the final database, GDS and pictures, the global router's congestion among them |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the spare-cell list in `build/views/` |
| `make check-views` | the views read back at a small top and against the routed database (runs/views-2.rst) |
| `make report-port-arcs` | the worst arc of each port group in the Liberty models, for the integration notes |
| `make check-scan-enable` | `scan_en` timed in shift from its pin at SS and FF |
| `make signoff-ir` | sign-off's power and IR drop in the `ir` variant, each macro at its specification figure |
| `make signoff-ir-crossings` | the same for the 1.125 GHz grade's released layout with its feed points on the M8 crossings, the derivatives' rule |
| `make test-memories-lp` | the own bench of the low-leakage derivative's wide memories |
| `make test-axi-reset` | `s_axi_bvalid` and `s_axi_rvalid` at every `axi_clk` edge with `axi_rst_n` low, the first included |
| `make test-busy-timing` | `STATUS.BUSY` read at set offsets after outliers, while the exception queue reads its next entries |
| `make report-units` | setup at SS by unit on a stage's database (`UNITS_STAGE`, `UNITS_SPEF`) |
| `make report-modes` | setup and hold in `func` and `shift` at SS and FF on a stage's database (`MODES_STAGE`) |
| `make test-sizing` | the sizing bench on the level's RTL at its node count (with `GRADE=n3`, `n4`, `lp_n3`, `lp_n4`) |
| `make test-sizing-netlist`, `test-sizing-locked`, `check-sizing-fault` | the sizing bench on the synthesized netlist, on the locked cases beside the locked bench, and against two bad inputs |
| `make signoff` | all of the above for the four levels, the whole sign-off in both power variants, then the own checks |
| `signoff run signoff/albula_dmr.toml --release` | after `make signoff`, the release run of the 1.125 GHz grade: every check again, with the faults that need the routed database planted; `signoff/albula_dmr_1g25.toml` for the 1.25 GHz grade, `signoff/albula_dmr_compact.toml` and `signoff/albula_dmr_lp.toml` for the derivatives |

An own check runs on the files as built, without remaking them, with
`AS_BUILT=1`, as the sign-off faults do after planting a bad input.
