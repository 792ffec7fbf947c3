# Sign-off settings shared by every level: the speed grades albula_dmr
# (1.125 GHz) and albula_dmr_1g25 (1.25 GHz), the compact derivative
# albula_dmr_compact and the low-leakage derivative albula_dmr_lp. $build is the level's build folder, $grade its name in
# make (GRADE), $periods the name of its constraints/grade_*.sdc and
# $chain2_flops the length of its scan chain 2.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "$build/synth/albula_dmr.synth.v"
def = "$build/flow/albula_dmr.final.def"
gds = "$build/flow/albula_dmr.final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$periods.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan budgets, and the pixel and bus budgets of the specification carried into shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.980]
output_ns = [0.0, 0.980]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the kit ships only an empty stub for this one
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after the floorplan"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are word-aligned and every write writes the whole word (Albula-DMR interface specification, section Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree; they hold the shift data for half a cycle and carry no function"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the interface answers only OKAY or SLVERR (Albula-DMR interface specification, section AXI4-Lite behaviour)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the core, through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin of the AXI interface, through its own two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, so in shift the reset pins are test inputs of their own clock, timed like the scan inputs"

# Supply analysis at the workload's activity, within its saturated window.
# The specification states the drop limit at the slow corner's 0.63 V, so
# the analysis runs there and not at the typical corner.
# The chip grid feeds the M9 straps at one point a bump, the bumps of each
# rail 50 um apart (Albula-DMR integration notes, section Power grid). The
# chip level must confirm that pitch, and the points are written again if
# it differs. Each outline has its own points, beside its [frozen] table.
# The workload variant counts the macros at their Liberty power. Each ir
# variant's macro_mw adds the macro's whole figure of the specification to
# that power (Albula-DMR specification, section IR analysis).
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bad inputs of the project's own checks. Each is planted in a copy of the
# project, and the own check must fail on it with the line given.
[[fault]]
name = "sticky_without_reset"
patch = "tests/faults/sticky_without_reset.patch"
command = "make xcheck GRADE=$grade"
says = "XCHECK FAIL"

[[fault]]
name = "axi_valid_ungated"
patch = "tests/faults/axi_valid_ungated.patch"
command = "make test-axi-reset GRADE=$grade"
says = "TEST FAIL"

[[fault]]
name = "busy_without_queue_reads"
patch = "tests/faults/busy_without_queue_reads.patch"
command = "make test-busy-timing GRADE=$grade"
says = "TEST FAIL"

[[fault]]
name = "scan_en_held"
patch = "tests/faults/scan_en_held.patch"
command = "make check-scan-enable AS_BUILT=1 GRADE=$grade"
says = "no timed path from scan_en"
needs = ["$build/flow/20_finish.odb", "$build/views/albula_dmr_ss.spef", "$build/views/albula_dmr_ff.spef"]
release = true

[[fault]]
name = "macro_flipped"
patch = "tests/faults/macro_flipped.patch"
command = "make ci-place FLOW_DIR=$build/faults/flow GRADE=$grade"
says = "placement check: FAIL (macros legal)"
needs = ["$build/synth/albula_dmr.synth.v"]

[[fault]]
name = "delayed_port_clock"
build = "make $build/faults/delayed_port_clock.odb AS_BUILT=1 GRADE=$grade && cp $build/faults/delayed_port_clock.odb $build/flow/20_finish.odb"
command = "make check-clocks AS_BUILT=1 CLOCK_PARASITICS=estimate GRADE=$grade"
says = "clock check func ss: FAIL"
needs = ["$build/flow/20_finish.odb"]
release = true

[[fault]]
name = "slot_register_moved"
build = "python3 tests/faults/damage_def.py moved_register $build/flow/albula_dmr.final.def --slots $build/flow/slots.tsv"
command = "make check-slots-routed AS_BUILT=1 GRADE=$grade"
says = "FAIL slot deviation"
needs = ["$build/flow/albula_dmr.final.def", "$build/flow/slots.tsv"]
release = true

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py slvt $build/flow/albula_dmr.final.def"
command = "make check-vt-routed AS_BUILT=1 GRADE=$grade"
says = "FAIL SLVT at most 25%"
needs = ["$build/flow/albula_dmr.final.def"]
release = true

[[fault]]
name = "pixel_pin_east"
build = "python3 tests/faults/damage_def.py pin_east $build/flow/albula_dmr.final.def"
command = "make check-floorplan-routed AS_BUILT=1 GRADE=$grade"
says = "FAIL pin sides"
needs = ["$build/flow/albula_dmr.final.def"]
release = true

[[fault]]
name = "scan_tails_swapped"
build = "python3 tests/faults/swap_scan_tails.py $build/flow/scan_chains.tsv $build/flow/albula_dmr.final.v $build/flow/albula_dmr.final.v"
command = "make scan-routed AS_BUILT=1 GRADE=$grade"
says = "chain 2: scan_out returns the pattern of chain 5"
needs = ["$build/flow/albula_dmr.final.v"]
release = true

[[fault]]
name = "scan_flops_trade_places"
build = "python3 tests/faults/swap_scan_tails.py --one-flop $build/flow/scan_chains.tsv $build/flow/albula_dmr.final.v $build/flow/albula_dmr.final.v"
command = "make scan-routed AS_BUILT=1 GRADE=$grade"
says = "chain 2: 1 of $chain2_flops flops differ from the stitch record"
needs = ["$build/flow/albula_dmr.final.v"]
release = true

[[fault]]
name = "scan_writes_memories"
build = "sed -i 's/[.]ce_in([^)]*)/.ce_in(scan_en)/' $build/flow/albula_dmr.final.v"
command = "make scan-routed AS_BUILT=1 GRADE=$grade"
says = "memory u_cp0: word"
needs = ["$build/flow/albula_dmr.final.v"]
release = true

[[fault]]
name = "lef_pin_moved"
build = "FAULT_LEF_IN=$build/views/albula_dmr.lef FAULT_LEF_OUT=$build/views/albula_dmr.lef tclsh tests/faults/moved_pin.tcl"
command = "make check-views AS_BUILT=1 GRADE=$grade"
says = "FAIL pin shapes"
needs = ["$build/flow/20_finish.odb", "$build/views/albula_dmr.lef", "$build/views/albula_dmr.v", "$build/views/albula_dmr_ss.lib", "$build/views/albula_dmr_ff.lib", "$build/views/albula_dmr_ss.spef", "$build/views/albula_dmr_ff.spef"]
release = true
