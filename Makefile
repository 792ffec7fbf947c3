# Levels from one RTL: the speed grades GRADE=1g125 (albula_dmr, 1.125 GHz)
# in build/ and GRADE=1g25 (albula_dmr_1g25, 1.25 GHz) in build/1g25/, and
# the compact derivative GRADE=compact (albula_dmr_compact), the 1.125 GHz
# grade in a smaller outline, in build/compact/, and the low-leakage
# derivative GRADE=lp (albula_dmr_lp), the 1.125 GHz grade with wider
# memories, in build/lp/. A level is its clock periods
# (constraints/grade_*.sdc, read ahead of func.sdc), its design file, its
# sign-off configuration and, for a derivative, its layout settings
# (flow/compact.tcl or flow/lp.tcl over flow/settings.tcl).
GRADES := 1g125 1g25 compact lp
# Trials at three and four gray nodes, not released: the 1.125 GHz grade
# (GRADE=n3, n4), built to global routing in its outline and settings, and
# the low-leakage derivative's memories (GRADE=lp_n3, lp_n4), synthesized
# and simulated only
SIZING_TRIALS := n3 n4 lp_n3 lp_n4
GRADE ?= 1g125
PERIODS := $(GRADE)
FLOW_LEVEL :=
ifeq ($(GRADE),1g125)
BUILD := build
GRADE_NAME := albula_dmr
DESIGN_JSON := design.json
else ifeq ($(GRADE),1g25)
BUILD := build/$(GRADE)
GRADE_NAME := albula_dmr_$(GRADE)
DESIGN_JSON := design_$(GRADE).json
else ifeq ($(GRADE),compact)
BUILD := build/$(GRADE)
GRADE_NAME := albula_dmr_$(GRADE)
DESIGN_JSON := design.json
PERIODS := 1g125
FLOW_LEVEL := compact
else ifeq ($(GRADE),lp)
BUILD := build/$(GRADE)
GRADE_NAME := albula_dmr_$(GRADE)
DESIGN_JSON := design_lp.json
PERIODS := 1g125
FLOW_LEVEL := lp
else ifneq ($(filter $(GRADE),$(SIZING_TRIALS)),)
BUILD := build/$(GRADE)
GRADE_NAME := albula_dmr_$(GRADE)
DESIGN_JSON := design_$(GRADE).json
PERIODS := 1g125
FLOW_LEVEL := $(if $(filter lp_%,$(GRADE)),lp)
else
$(error GRADE must be one of: $(GRADES) $(SIZING_TRIALS))
endif
export FLOW_LEVEL
GRADE_SDC := constraints/grade_$(PERIODS).sdc
FUNC_SDC := $(GRADE_SDC) constraints/func.sdc
SYNTH_CONSTRAINTS := $(FUNC_SDC)

include tools/tools.mk

.DELETE_ON_ERROR:

# AS_BUILT=1 runs a check on the files as they are built, without remaking
# them, as the sign-off faults do after planting a bad input in a built file.
as_built = $(if $(AS_BUILT),,$(1))

.PHONY: FORCE
FORCE:

# layout, floorplan to routed database and gds

FLOW_DIR := $(BUILD)/flow
FLOW_DESIGN := albula_dmr
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= $(FUNC_SDC)
# a trial arrangement's settings read those of the derivative
LEVEL_BASE := $(firstword $(subst _, ,$(FLOW_LEVEL)))
LEVEL_SETTINGS := $(if $(FLOW_LEVEL),$(if $(filter $(LEVEL_BASE),$(FLOW_LEVEL)),flow/$(FLOW_LEVEL).tcl,$(wildcard flow/$(LEVEL_BASE)*.tcl)))
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(LEVEL_SETTINGS)
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
flow_env = FLOW_DIR=$(FLOW_DIR) FLOW_GRADE=$(GRADE) NETLIST=$(FLOW_NETLIST) SDC="$(FLOW_SDC)" ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_ENV)

# A stage runs again only when the content of its inputs changes. NAME.inputs
# holds their hashes and is rewritten only when these differ, so dates alone
# never start a run.
# $(call flow_stage,NAME,SCRIPT,INPUTS,OUTPUT[,FOLDER])
define flow_stage
$(or $(5),$(FLOW_DIR))/$(1).inputs: $(2) $(3) FORCE
	@mkdir -p $(or $(5),$(FLOW_DIR))
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(or $(5),$(FLOW_DIR))/$(1).inputs
	@echo "layout: $(1)"
	@$$(flow_env) FLOW_DIR=$(or $(5),$(FLOW_DIR)) $$(call run_pnr,$(2),$(or $(5),$(FLOW_DIR))/$(1).log) > /dev/null \
	  || { tail -n 20 $(or $(5),$(FLOW_DIR))/$(1).log; exit 1; }
endef

flow_odb = $(FLOW_DIR)/$(1).odb

$(eval $(call flow_stage,1_floorplan,flow/floorplan.tcl,$(FLOW_COMMON) $(FLOW_NETLIST),$(call flow_odb,1_floorplan)))
$(eval $(call flow_stage,2_macros,flow/macros.tcl,$(FLOW_COMMON) $(call flow_odb,1_floorplan),$(call flow_odb,2_macros)))
$(eval $(call flow_stage,3_pins,flow/pins.tcl,$(FLOW_COMMON) flow/band.tcl $(call flow_odb,2_macros),$(call flow_odb,3_pins)))
$(eval $(call flow_stage,4_pdn,flow/pdn.tcl,$(FLOW_COMMON) $(call flow_odb,3_pins),$(call flow_odb,4_pdn)))
$(eval $(call flow_stage,5_scan,flow/scan_swap.tcl,$(FLOW_COMMON) $(call flow_odb,4_pdn),$(call flow_odb,5_scan)))
$(eval $(call flow_stage,6_slices,flow/slices.tcl,$(FLOW_COMMON) flow/band.tcl $(call flow_odb,5_scan),$(call flow_odb,6_slices)))
$(eval $(call flow_stage,7_spares,flow/spares.tcl,$(FLOW_COMMON) $(call flow_odb,6_slices),$(call flow_odb,7_spares)))
$(eval $(call flow_stage,8_global_place,flow/global_place.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,7_spares),$(call flow_odb,8_global_place)))
$(eval $(call flow_stage,9_scan_stitch,flow/scan_stitch.tcl,$(FLOW_COMMON) $(call flow_odb,8_global_place),$(call flow_odb,9_scan_stitch)))
$(eval $(call flow_stage,10_repair_design,flow/repair_design.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,9_scan_stitch),$(call flow_odb,10_repair_design)))
$(eval $(call flow_stage,11_repair_timing,flow/repair_timing.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,10_repair_design),$(call flow_odb,11_repair_timing)))
$(eval $(call flow_stage,12_detail_place,flow/detail_place.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,11_repair_timing),$(call flow_odb,12_detail_place)))
$(eval $(call flow_stage,placed_def,flow/write_def.tcl,$(FLOW_COMMON) $(call flow_odb,12_detail_place),$(FLOW_DIR)/$(FLOW_DESIGN).placed.def))

$(eval $(call flow_stage,13_clock_tree,flow/clock_tree.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,12_detail_place),$(call flow_odb,13_clock_tree)))
$(eval $(call flow_stage,14_tree_repair,flow/tree_repair.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,13_clock_tree),$(call flow_odb,14_tree_repair)))
$(eval $(call flow_stage,15_global_route,flow/global_route.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,14_tree_repair),$(call flow_odb,15_global_route)))
$(eval $(call flow_stage,16_detail_route,flow/detail_route.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,15_global_route),$(call flow_odb,16_detail_route)))
$(eval $(call flow_stage,17_vt_recovery,flow/vt_recovery.tcl,$(FLOW_COMMON) $(FLOW_SDC) constraints/shift.sdc $(call flow_odb,16_detail_route),$(call flow_odb,17_vt_recovery)))
$(eval $(call flow_stage,18_eco,flow/eco.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,17_vt_recovery),$(call flow_odb,18_eco)))
$(eval $(call flow_stage,19_eco_shift,flow/eco.tcl,$(FLOW_COMMON) constraints/shift.sdc $(call flow_odb,18_eco),$(call flow_odb,19_eco_shift)))
$(eval $(call flow_stage,20_finish,flow/finish.tcl,$(FLOW_COMMON) $(FLOW_SDC) $(call flow_odb,19_eco_shift),$(call flow_odb,20_finish)))

# the eco runs once a mode, each in a session of its own
$(call flow_odb,18_eco): private ECO_ENV = ECO_MODE=func ECO_FROM=17_vt_recovery ECO_STAGE=18_eco
$(call flow_odb,19_eco_shift): private ECO_ENV = ECO_MODE=shift ECO_FROM=18_eco ECO_STAGE=19_eco_shift
$(call flow_odb,19_eco_shift): private FLOW_SDC = constraints/shift.sdc

# detailed routing alone runs on more threads
$(call flow_odb,16_detail_route): private TOOL_THREADS = $(ROUTE_THREADS)

$(FLOW_DIR)/$(FLOW_DESIGN).final.def $(FLOW_DIR)/$(FLOW_DESIGN).final.v: $(call flow_odb,20_finish)
	@test -s $@

# Release 1.2, built by the Makefile of its own release commit, taken from
# the history into build/release. That Makefile takes releases 1.0 and 1.1
# from the same history, so the nested builds are given this repository.
RELEASE_1_2_COMMIT := 8357330
RELEASE_DIR := build/release
RELEASE_1_2_SRC := $(RELEASE_DIR)/1.2/src
RELEASE_1_2_FLOW := $(RELEASE_1_2_SRC)/build/metal_eco/flow
RELEASE_1_2_VIEWS := $(RELEASE_1_2_SRC)/build/views
release_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL GIT_DIR=$(abspath .git) $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$(1)/src

$(RELEASE_DIR)/1.2/commit: FORCE
	@mkdir -p $(RELEASE_DIR)/1.2
	@git rev-parse --verify --quiet $(RELEASE_1_2_COMMIT)^{commit} > $@.new \
	  || { rm -f $@.new; echo "release 1.2: commit $(RELEASE_1_2_COMMIT) is not in this repository's history"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the files keep the commit's dates, so a stamp marks the extraction
$(RELEASE_DIR)/1.2/src.stamp: $(RELEASE_DIR)/1.2/commit
	@rm -rf $(RELEASE_1_2_SRC) $@ && mkdir -p $(RELEASE_1_2_SRC)
	@git archive --format=tar $$(cat $<) | tar -xf - -C $(RELEASE_1_2_SRC)
	@touch $@
	@echo "release 1.2: sources of commit $$(cat $<) in $(RELEASE_1_2_SRC)"

# its route builds releases 1.0 and 1.1 on the way, and its views the models
# that the integration notes compare with
.PHONY: release-1.2
release-1.2: $(RELEASE_DIR)/1.2/src.stamp
	@echo "release 1.2: routed database, gds and views, with releases 1.0 and 1.1"
	@$(call release_make,1.2) route views > $(RELEASE_DIR)/1.2/make.log 2>&1 || { tail -n 20 $(RELEASE_DIR)/1.2/make.log; exit 1; }

RELEASE_1_2_FILES := $(addprefix $(RELEASE_1_2_FLOW)/,18_finish.odb $(FLOW_DESIGN).final.def $(FLOW_DESIGN).final.gds)
$(RELEASE_1_2_FILES): release-1.2
	@test -s $@

# the released layout, from which the gds, the pictures and the views come
FINAL_DIR := $(FLOW_DIR)

# gds from the final def and the cells' own layouts
$(FINAL_DIR)/stream.inputs: flow/stream.py $(FINAL_DIR)/$(FLOW_DESIGN).final.def FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_DIR)/$(FLOW_DESIGN).final.gds: $(FINAL_DIR)/stream.inputs
	@echo "layout: gds"
	@$(KLAYOUT) -zz -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macros="$(MACROS)" \
	  -rd def_file=$(FINAL_DIR)/$(FLOW_DESIGN).final.def -rd gds=$@ > $(FINAL_DIR)/stream.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/stream.log; exit 1; }
	@test -s $@

# pictures of the placed and the routed layout, cells coloured by unit, each
# in the folder of its layout
# $(call flow_picture,STAGE,DEF,OPTIONS,FOLDER)
define flow_picture
$(4)/$(1)_picture.inputs: flow/picture.py $(2) FORCE
	@mkdir -p $(4)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4)/$(FLOW_DESIGN).$(1).png: $(4)/$(1)_picture.inputs
	@echo "layout: $(1) picture"
	@$(KLAYOUT) -zz -r flow/picture.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macros="$(MACROS)" -rd picture=$(1) \
	  -rd def_file=$(2) -rd png=$$@ $(3) > $(4)/$(1)_picture.log 2>&1 \
	  || { tail -n 20 $(4)/$(1)_picture.log; exit 1; }
	@test -s $$@
endef

$(eval $(call flow_picture,placed,$(FLOW_DIR)/$(FLOW_DESIGN).placed.def,-rd small=$(FLOW_DIR)/$(FLOW_DESIGN).placed.small.png,$(FLOW_DIR)))
$(eval $(call flow_picture,routed,$(FINAL_DIR)/$(FLOW_DESIGN).final.def,,$(FINAL_DIR)))
$(eval $(call flow_picture,release,$(FINAL_DIR)/$(FLOW_DESIGN).final.def,-rd small=$(FINAL_DIR)/$(FLOW_DESIGN).release.small.png,$(FINAL_DIR)))

# The global router's congestion over the placed layout, with the slice band
# outlined, and its figures in congestion.txt.
CONGESTION_INPUTS := flow/congestion_picture.py $(FLOW_DIR)/$(FLOW_DESIGN).placed.def $(FLOW_DIR)/15_global_route.congestion.rpt \
  $(FLOW_DIR)/slots.tsv

$(FLOW_DIR)/15_global_route.congestion.rpt: $(call flow_odb,15_global_route)
	@test -s $@

$(FLOW_DIR)/slots.tsv: $(call flow_odb,6_slices)
	@test -s $@

$(FLOW_DIR)/congestion_picture.inputs: $(CONGESTION_INPUTS) FORCE
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/$(FLOW_DESIGN).congestion.png: $(FLOW_DIR)/congestion_picture.inputs
	@echo "layout: congestion picture"
	@$(KLAYOUT) -zz -r flow/congestion_picture.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd macros="$(MACROS)" \
	  -rd def_file=$(FLOW_DIR)/$(FLOW_DESIGN).placed.def -rd congestion=$(FLOW_DIR)/15_global_route.congestion.rpt \
	  -rd slots=$(FLOW_DIR)/slots.tsv -rd png=$@ > $(FLOW_DIR)/congestion.txt 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/congestion.txt; exit 1; }
	@grep -E '^(congestion|band):' $(FLOW_DIR)/congestion.txt
	@test -s $@

# the small pictures, the release one for the readme, come with the full ones
$(FLOW_DIR)/$(FLOW_DESIGN).placed.small.png: $(FLOW_DIR)/$(FLOW_DESIGN).placed.png
	@test -s $@

$(FINAL_DIR)/$(FLOW_DESIGN).release.small.png: $(FINAL_DIR)/$(FLOW_DESIGN).release.png
	@test -s $@

.PHONY: floorplan macros pins pdn scan-swap slices global-place scan-stitch repair-design repair-timing detail-place place
.PHONY: clock-tree tree-repair global-route detail-route eco vt-recovery finish route gds congestion
floorplan: $(call flow_odb,1_floorplan)
macros: $(call flow_odb,2_macros)
pins: $(call flow_odb,3_pins)
pdn: $(call flow_odb,4_pdn)
scan-swap: $(call flow_odb,5_scan)
slices: $(call flow_odb,6_slices)
global-place: $(call flow_odb,8_global_place)
scan-stitch: $(call flow_odb,9_scan_stitch)
repair-design: $(call flow_odb,10_repair_design)
repair-timing: $(call flow_odb,11_repair_timing)
detail-place: $(call flow_odb,12_detail_place)
place: $(FLOW_DIR)/$(FLOW_DESIGN).placed.def $(FLOW_DIR)/$(FLOW_DESIGN).placed.png $(FLOW_DIR)/$(FLOW_DESIGN).placed.small.png
clock-tree: $(call flow_odb,13_clock_tree)
tree-repair: $(call flow_odb,14_tree_repair)
global-route: $(call flow_odb,15_global_route)
detail-route: $(call flow_odb,16_detail_route)
vt-recovery: $(call flow_odb,17_vt_recovery)
eco: $(call flow_odb,19_eco_shift)
finish: $(call flow_odb,20_finish)
gds: $(FINAL_DIR)/$(FLOW_DESIGN).final.gds
route: $(FINAL_DIR)/$(FLOW_DESIGN).final.def $(FINAL_DIR)/$(FLOW_DESIGN).final.v gds $(FINAL_DIR)/$(FLOW_DESIGN).routed.png \
  $(FINAL_DIR)/$(FLOW_DESIGN).release.png $(FINAL_DIR)/$(FLOW_DESIGN).release.small.png $(FLOW_DIR)/$(FLOW_DESIGN).congestion.png
congestion: $(FLOW_DIR)/$(FLOW_DESIGN).congestion.png

# placement check for ci: constraints, macros and supplies after global placement
.PHONY: ci-place
ci-place: $(call flow_odb,8_global_place)
	@rm -f $(FLOW_DIR)/ci_check.rpt
	@$(flow_env) $(call run_pnr,flow/ci_check.tcl,$(FLOW_DIR)/ci_check.log) > /dev/null; status=$$?; \
	  if [ -s $(FLOW_DIR)/ci_check.rpt ]; then cat $(FLOW_DIR)/ci_check.rpt; \
	  else echo "placement check: FAIL (no report, see $(FLOW_DIR)/ci_check.log)"; status=1; fi; \
	  grep -q '^placement check: PASS' $(FLOW_DIR)/ci_check.rpt 2>/dev/null || status=1; \
	  exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_DIR)

# four-state reset check: no control output unknown after reset
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).sv) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: xcheck
xcheck: $(DESIGN_JSON)
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(call design_files,$(DESIGN_JSON)) $(XCHECK_MODELS) tb/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@$(call run_sim,$(XCHECK_DIR)/files.f,reset_xcheck_tb,1) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -E 'XCHECK|unknown' $(XCHECK_DIR)/xcheck.log; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log && exit $$status; exit 1

# An own bench on the level's RTL: $(call own_bench,FOLDER,BENCH,TOP)
define own_bench
	@mkdir -p $(1)
	@printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(call design_files,$(DESIGN_JSON)) $(XCHECK_MODELS) $(2) > $(1)/files.f
	@$(call run_sim,$(1)/files.f,$(3),1) > $(1)/$(3).log 2>&1; status=$$?; \
	  grep -E '^(TEST|ERROR|FATAL)' $(1)/$(3).log; \
	  grep -q '^TEST PASS' $(1)/$(3).log && exit $$status; exit 1
endef

# AXI reset: BVALID and RVALID low at every axi_clk edge at which axi_rst_n
# is low, the first edge included, at power-up and with held responses
.PHONY: test-axi-reset
test-axi-reset: $(DESIGN_JSON)
	$(call own_bench,$(BUILD)/tests/axi_reset,tests/axi_reset_tb.sv,axi_reset_tb)

# STATUS.BUSY during the exception queue's reads: one STATUS read an outlier,
# at a set offset from the outlier's sampling edge to the AR handshake
.PHONY: test-busy-timing
test-busy-timing: $(DESIGN_JSON)
	$(call own_bench,$(BUILD)/tests/busy_timing,tests/busy_timing_tb.sv,busy_timing_tb)

# The project's own bench of the wide memories of the low-leakage
# derivative, and the walk of its four-row reads over the grid
MEMORIES_TEST_DIR := $(BUILD)/tests

.PHONY: test-memories check-four-row-reads
test-memories: $(DESIGN_JSON)
	@test -n "$(filter DMR_WIDE_MEMORIES,$(RTL_DEFINES))" || { echo "test-memories: GRADE=$(GRADE) has no wide memories; TEST FAIL"; exit 1; }
	@mkdir -p $(MEMORIES_TEST_DIR)
	@printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(call design_files,$(DESIGN_JSON)) $(XCHECK_MODELS) tests/wide_memories_tb.sv > $(MEMORIES_TEST_DIR)/files.f
	@$(call run_sim,$(MEMORIES_TEST_DIR)/files.f,wide_memories_tb,1) > $(MEMORIES_TEST_DIR)/wide_memories.log 2>&1; status=$$?; \
	  grep -E '^TEST' $(MEMORIES_TEST_DIR)/wide_memories.log; \
	  grep -q '^TEST PASS' $(MEMORIES_TEST_DIR)/wide_memories.log && exit $$status; exit 1

check-four-row-reads:
	python3 tests/four_row_reads.py

# The project's own bench of the gray node count, on the level's RTL or on its
# synthesized netlist: the register map at and after the last node, the cases
# of tests/cases/nodesN, and the vertical pass of each line. SIZING_RTL names
# a copy of rtl/ to run instead.
SIZING_NODES := $(or $(patsubst DMR_GRAY_NODES=%,%,$(filter DMR_GRAY_NODES=%,$(RTL_DEFINES))),5)
SIZING_DIR ?= $(BUILD)/tests/sizing
SIZING_CASES ?= tests/cases/nodes$(SIZING_NODES)
SIZING_TESTS ?= registers vectors vertical
SIZING_RTL ?=
SIZING_LOCKED_CASES := basic,height1,height3,outliers,nodes,node_order,unsorted,full_list,malformed,workload
sizing_rtl = $(if $(SIZING_RTL),$(patsubst rtl/%,$(SIZING_RTL)/%,$(1)),$(1))

# $(call sizing_sim,FILES,FOLDER,TESTS,CASES): one simulation a test, each with its own log
define sizing_sim
	@mkdir -p $(2)
	@status=0; for test in $(3); do \
	  { printf '%s\n' $(1); echo "+test=$$test"; echo "+cases=$(4)"; } > $(2)/$$test.f; \
	  start=$$(date +%s); \
	  $(call run_sim,$(2)/$$test.f,sizing_tb,1) > $(2)/$$test.log 2>&1 || status=1; \
	  grep -E '^(FAIL|FIGURE|  )' $(2)/$$test.log | head -n 40; \
	  if grep -q '^BENCH PASS' $(2)/$$test.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "sizing $$test: $$verdict, $$(grep -c '^PASS' $(2)/$$test.log) checks passed, $$(grep -c '^FAIL' $(2)/$$test.log) failed, $$(( $$(date +%s) - start )) s, log $(2)/$$test.log"; \
	done; \
	if [ $$status -eq 0 ]; then echo "TEST PASS"; else echo "TEST FAIL"; exit 1; fi
endef

.PHONY: test-sizing test-sizing-netlist test-sizing-locked check-sizing-fault
test-sizing: $(DESIGN_JSON)
	@echo "sizing: GRADE=$(GRADE), N = $(SIZING_NODES), cases $(SIZING_CASES)$(if $(SIZING_RTL), RTL from $(SIZING_RTL))"
	$(call sizing_sim,$(addprefix -D,$(RTL_DEFINES)) -DSIZING_PROBES $(call sizing_rtl,$(call design_files,$(DESIGN_JSON))) $(XCHECK_MODELS) tests/sizing_tb.sv,$(SIZING_DIR),$(SIZING_TESTS),$(SIZING_CASES))

# The netlist holds every cell flavour, and the kit models the R cells alone.
# It is used as synthesized and never rebuilt here.
test-sizing-netlist:
	@echo "sizing: GRADE=$(GRADE), N = $(SIZING_NODES), netlist $(SYNTH_NETLIST), cases $(SIZING_CASES)"
	@test -s $(SYNTH_NETLIST) || { echo "sizing: netlist $(SYNTH_NETLIST) is missing"; echo "TEST FAIL"; exit 1; }
	@mkdir -p $(SIZING_DIR)/netlist
	@python3 tb/models/cell_flavors.py $(SCAN_RVT_MODELS) > $(SIZING_DIR)/netlist/cell_flavors.v
	$(call sizing_sim,$(addprefix -D,$(RTL_DEFINES)) -DSIZING_NETLIST -DSIZING_PROBES $(SCAN_RVT_MODELS) $(SIZING_DIR)/netlist/cell_flavors.v \
	  $(SCAN_MODELS) $(SYNTH_NETLIST) tests/sizing_tb.sv,$(SIZING_DIR)/netlist,$(SIZING_TESTS),$(SIZING_CASES))

# the cases that the locked bench reads, through both benches
test-sizing-locked: $(DESIGN_JSON)
	@test "$(SIZING_NODES)" = 5 || { echo "sizing: the locked cases are at five nodes, GRADE=$(GRADE) has $(SIZING_NODES)"; echo "TEST FAIL"; exit 1; }
	@mkdir -p $(SIZING_DIR)/locked
	@printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(call design_files,$(DESIGN_JSON)) $(XCHECK_MODELS) tb/dmr_reference.sv \
	  tb/albula_dmr_tb.sv +test=vectors +case=$(SIZING_LOCKED_CASES) > $(SIZING_DIR)/locked/locked_bench.f
	@$(call run_sim,$(SIZING_DIR)/locked/locked_bench.f,albula_dmr_tb,1) > $(SIZING_DIR)/locked/locked_bench.log 2>&1; \
	  grep -E '^BENCH' $(SIZING_DIR)/locked/locked_bench.log | sed 's/^/locked bench: /'
	$(call sizing_sim,$(addprefix -D,$(RTL_DEFINES)) $(call design_files,$(DESIGN_JSON)) $(XCHECK_MODELS) tests/sizing_tb.sv \
	  +case=$(SIZING_LOCKED_CASES),$(SIZING_DIR)/locked,vectors,tests/cases)
	@grep -q '^BENCH PASS' $(SIZING_DIR)/locked/locked_bench.log && ! grep -q '^BENCH FAIL' $(SIZING_DIR)/locked/locked_bench.log \
	  || { echo "sizing: the locked bench does not pass on the same cases"; echo "TEST FAIL"; exit 1; }
	@echo "sizing: both benches pass on the locked cases"

# Bad inputs, both expected to fail at three nodes: the cases of four nodes,
# and the register decode of five nodes planted in a copy of the RTL.
SIZING_FAULT_DIR := build/n3/tests/sizing/faults
check-sizing-fault:
	@rm -rf $(SIZING_FAULT_DIR) && mkdir -p $(SIZING_FAULT_DIR)/decode
	@cp -r rtl $(SIZING_FAULT_DIR)/decode/ && cd $(SIZING_FAULT_DIR)/decode && git apply $(CURDIR)/tests/faults/sizing_node_decode.patch
	@$(MAKE) --no-print-directory test-sizing GRADE=n3 SIZING_CASES=tests/cases/nodes4 SIZING_TESTS=vectors \
	  SIZING_DIR=$(SIZING_FAULT_DIR)/cases > $(SIZING_FAULT_DIR)/cases.log 2>&1; \
	  cases=$$?; grep -E '^(FAIL|TEST)' $(SIZING_FAULT_DIR)/cases.log | sed 's/^/fault cases of four nodes: /' | tail -n 4; \
	  $(MAKE) --no-print-directory test-sizing GRADE=n3 SIZING_RTL=$(SIZING_FAULT_DIR)/decode/rtl SIZING_TESTS=registers \
	  SIZING_DIR=$(SIZING_FAULT_DIR)/decode > $(SIZING_FAULT_DIR)/decode.log 2>&1; \
	  decode=$$?; grep -E '^(FAIL|TEST)' $(SIZING_FAULT_DIR)/decode.log | sed 's/^/fault decode of five nodes: /' | tail -n 4; \
	  caught=0; \
	  if [ $$cases -ne 0 ] && grep -q '^FAIL vectors .* differ' $(SIZING_FAULT_DIR)/cases.log; then caught=$$((caught + 1)); \
	  else echo "sizing fault: the cases of four nodes passed at three"; fi; \
	  if [ $$decode -ne 0 ] && grep -q '^FAIL registers after GRAY_NODE' $(SIZING_FAULT_DIR)/decode.log; then caught=$$((caught + 1)); \
	  else echo "sizing fault: the planted decode fault passed"; fi; \
	  echo "sizing faults caught: $$caught of 2"; test $$caught -eq 2

# sign-off checks that need no layout
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
SIGNOFF_CORES ?= 4

.PHONY: bench mutants early
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/mutants

early: $(FLOW_DIR)/8_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_global_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# own checks
.PHONY: check-model check-checks check-floorplan-placed check-floorplan check-slots check-vt
check-model:
	python3 model/test_model.py

check-checks:
	python3 checks/test_checks.py

# The 1.25 GHz grade keeps the outline that the 1.125 GHz grade's netlist
# set at 53%, so its own utilization is reported and not judged. The compact
# derivative is judged against its own outline and utilization, and the
# low-leakage derivative against the grade's.
FLOORPLAN_GRADE_ARGS := $(if $(filter 1g25,$(GRADE)),--outline-of-other-grade) \
  $(if $(FLOW_LEVEL),--derivative flow/$(FLOW_LEVEL).tcl) $(if $(filter compact,$(GRADE)),--targets compact)

check-floorplan-placed: $(FLOW_DIR)/8_global_place.odb
	python3 checks/check_floorplan.py $(FLOW_DIR)/8_global_place.def --no-chains --unlegalized $(FLOORPLAN_GRADE_ARGS)

check-floorplan: $(FLOW_DIR)/$(FLOW_DESIGN).placed.def
	python3 checks/check_floorplan.py $< $(FLOORPLAN_GRADE_ARGS)

check-slots: $(FLOW_DIR)/$(FLOW_DESIGN).placed.def
	python3 checks/check_slots.py $< --slots $(FLOW_DIR)/slots.tsv --report $(FLOW_DIR)/slot_deviation.tsv

check-vt: $(FLOW_DIR)/$(FLOW_DESIGN).placed.def
	python3 checks/check_vt.py $<

# setup at SS by unit on a stage's database, from placement on; a routed
# stage reads its extracted parasitics, UNITS_SPEF=$(FLOW_DIR)/STAGE.slow.spef
UNITS_STAGE ?= 12_detail_place
UNITS_SPEF ?=

.PHONY: report-units
report-units: $(call flow_odb,$(UNITS_STAGE))
	@$(flow_env) UNITS_STAGE=$(UNITS_STAGE) $(if $(UNITS_SPEF),UNITS_SPEF=$(UNITS_SPEF)) UNITS_REPORT=$(FLOW_DIR)/units_$(UNITS_STAGE).rpt \
	  $(call run_pnr,checks/report_units.tcl,$(FLOW_DIR)/units_$(UNITS_STAGE).log) > /dev/null \
	  || { tail -n 20 $(FLOW_DIR)/units_$(UNITS_STAGE).log; exit 1; }
	@sed -n '1,/^endpoints without/p' $(FLOW_DIR)/units_$(UNITS_STAGE).rpt

# setup and hold of a stage's database in each mode at SS and FF
MODES_STAGE ?= 12_detail_place

.PHONY: report-modes
report-modes: $(call flow_odb,$(MODES_STAGE))
	@for mode in func shift; do \
	  sdc="$(FUNC_SDC)"; test $$mode = shift && sdc=constraints/shift.sdc; \
	  FLOW_DIR=$(FLOW_DIR) SDC="$$sdc" MODES_STAGE=$(MODES_STAGE) MODES_MODE=$$mode \
	    $(call run_pnr,checks/report_modes.tcl,$(FLOW_DIR)/modes_$(MODES_STAGE)_$$mode.log) > /dev/null \
	    || { tail -n 20 $(FLOW_DIR)/modes_$(MODES_STAGE)_$$mode.log; exit 1; }; \
	  grep -E '^$(MODES_STAGE) ' $(FLOW_DIR)/modes_$(MODES_STAGE)_$$mode.log; \
	done

# equivalence of the globally placed netlist with the rtl, scan held off
.PHONY: equiv-placed
equiv-placed: $(FLOW_DIR)/8_global_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/8_global_place.v EQUIV_DIR=$(FLOW_DIR)/equiv EQUIV_CONSTANTS="scan_en: 0"

# continuous integration (.ci/run), a level's steps one at a time and the
# levels side by side; the 1.25 GHz grade runs the bench at its clocks and the
# flow through global placement, the compact derivative its configuration's
# bench and the flow in its outline, the low-leakage derivative its bench,
# its own bench of the wide memories and its flow, and the sizing trials the
# own benches at three and four gray nodes in both memory organizations and
# the synthesis at three with its equivalence
CI_STEPS := bench mutants check-model check-checks xcheck test-axi-reset test-busy-timing ci-place check-floorplan-placed early equiv-placed \
  bench-1g25 ci-place-1g25 check-floorplan-placed-1g25 early-1g25 equiv-placed-1g25 \
  bench-compact ci-place-compact check-floorplan-placed-compact early-compact equiv-placed-compact \
  bench-lp test-memories-lp check-four-row-reads-lp xcheck-lp test-axi-reset-lp test-busy-timing-lp ci-place-lp check-floorplan-placed-lp early-lp equiv-placed-lp \
  test-sizing-n3 test-sizing-n4 test-sizing-lp_n3 test-sizing-lp_n4 test-memories-lp_n3 test-memories-lp_n4 equiv-n3

# STEP-1g25 runs STEP in the 1.25 GHz grade, STEP-compact in the derivative
%-1g25:
	$(MAKE) --no-print-directory $* GRADE=1g25

%-compact:
	$(MAKE) --no-print-directory $* GRADE=compact

%-lp:
	$(MAKE) --no-print-directory $* GRADE=lp

# STEP-n3 runs STEP at three gray nodes, STEP-lp_n3 in the wide memories
%-n3:
	$(MAKE) --no-print-directory $* GRADE=n3

%-n4:
	$(MAKE) --no-print-directory $* GRADE=n4

%-lp_n3:
	$(MAKE) --no-print-directory $* GRADE=lp_n3

%-lp_n4:
	$(MAKE) --no-print-directory $* GRADE=lp_n4

.PHONY: ci ci-steps
ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

# hand-off views of the routed block
VIEWS_DIR := $(BUILD)/views
VIEWS_DB := $(call flow_odb,20_finish)
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_SCRIPTS := flow/settings.tcl flow/views_load.tcl $(LEVEL_SETTINGS)
views_env = FLOW_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) FUNC_SDC="$(FUNC_SDC)" GRADE_SDC=$(GRADE_SDC)
views_spef = $(VIEWS_DIR)/$(FLOW_DESIGN)_$(1).spef
VIEWS := $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .v .lef .spares.tsv) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)) $(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(FLOW_DESIGN).$(mode).sdc)

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FINAL_DIR)/$(FLOW_DESIGN).final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).v: $(FINAL_DIR)/$(FLOW_DESIGN).final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN).lef: flow/views_lef.tcl $(VIEWS_SCRIPTS) $(VIEWS_DB)
	@echo "views: lef"
	@mkdir -p $(VIEWS_DIR)
	@$(views_env) $(call run_pnr,$<,$(VIEWS_DIR)/lef.log) > /dev/null || { tail -n 20 $(VIEWS_DIR)/lef.log; exit 1; }

$(VIEWS_DIR)/$(FLOW_DESIGN).spares.tsv: flow/views_spares.tcl $(VIEWS_SCRIPTS) $(VIEWS_DB)
	@echo "views: spare cells"
	@mkdir -p $(VIEWS_DIR)
	@$(views_env) $(call run_pnr,$<,$(VIEWS_DIR)/spares.log) > /dev/null || { tail -n 20 $(VIEWS_DIR)/spares.log; exit 1; }

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.spef: flow/views_spef.tcl $(VIEWS_SCRIPTS) $(VIEWS_DB)
	@echo "views: spef $*"
	@mkdir -p $(VIEWS_DIR)
	@$(views_env) VIEWS_CORNER=$* $(call run_pnr,$<,$(VIEWS_DIR)/spef_$*.log) > /dev/null \
	  || { tail -n 20 $(VIEWS_DIR)/spef_$*.log; exit 1; }

# The timing models are written without the driving cell of the inputs,
# because the model would count its delay into every arc from a port.
$(VIEWS_DIR)/timing_model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	cat $^ | grep -v '^set_driving_cell' > $@

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.lib: flow/views_liberty.tcl $(VIEWS_SCRIPTS) $(VIEWS_DIR)/timing_model.sdc $(call views_spef,%)
	@echo "views: liberty $*"
	@$(views_env) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_DIR)/timing_model.sdc $(call run_pnr,$<,$(VIEWS_DIR)/liberty_$*.log) > /dev/null \
	  || { tail -n 20 $(VIEWS_DIR)/liberty_$*.log; exit 1; }

# the constraint files of a mode, the grade's periods ahead of func.sdc
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

.SECONDEXPANSION:
$(VIEWS_DIR)/$(FLOW_DESIGN).%.sdc: flow/views_sdc.tcl $$(call mode_sdc,$$*) $(VIEWS_SCRIPTS) $(call views_spef,ss)
	@echo "views: sdc $*"
	@$(views_env) VIEWS_MODE=$* VIEWS_MODE_SDC="$(call mode_sdc,$*)" $(call run_pnr,$<,$(VIEWS_DIR)/sdc_$*.log) > /dev/null \
	  || { tail -n 20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }

.PHONY: views
views: $(VIEWS)

# The views read back as the chip level reads them: the LEF against the
# routed database, the netlist linked, and each Liberty at a small top against
# the flat timing of the same corner. The flat step of a corner runs first,
# because the top takes its clock arrivals.
VIEWS_CHECK_DIR := $(BUILD)/views_check
VIEWS_CHECK_STEPS := lef netlist flat_ss model_ss flat_ff model_ff

# $(call check_views,VIEWS_DIR,CHECK_DIR)
define check_views
	@rm -rf $(2) && mkdir -p $(2)
	@status=0; for step in $(VIEWS_CHECK_STEPS); do \
	  case $$step in *_*) corner=$${step#*_};; *) corner=ss;; esac; \
	  report=$(2)/$$step.rpt; \
	  $(views_env) VIEWS_DIR=$(1) VIEWS_CHECK_DIR=$(2) VIEWS_CHECK_STEP=$${step%_*} VIEWS_CORNER=$$corner \
	    $(call run_pnr,checks/check_views.tcl,$(2)/$$step.log) > /dev/null 2>&1 || status=1; \
	  if [ -s $$report ]; then grep -E '^(PASS|FAIL) ' $$report; else echo "FAIL $$step: no report, see $(2)/$$step.log"; fi; \
	  if [ -s $$report ] && ! grep -q "^$$step: \(PASS\|FAIL\)" $$report; then echo "FAIL $$step: stopped before its verdict, see $(2)/$$step.log"; fi; \
	  grep -q "^$$step: PASS" $$report 2>/dev/null || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "views check: PASS"; else echo "views check: FAIL"; exit 1; fi
endef

# The worst arcs of each port group in the Liberty models, read at the small
# top, one corner a session, for the integration notes.
.PHONY: report-port-arcs
report-port-arcs: $(call as_built,$(VIEWS))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  FLOW_DIR=$(FINAL_DIR) GRADE_SDC=$(GRADE_SDC) ARCS_VIEWS=$(VIEWS_DIR) ARCS_CORNER=$$corner ARCS_REPORT=$(VIEWS_CHECK_DIR)/arcs_$$corner.rpt \
	    $(call run_pnr,checks/report_port_arcs.tcl,$(VIEWS_CHECK_DIR)/arcs_$$corner.log) > /dev/null || status=1; \
	  cat $(VIEWS_CHECK_DIR)/arcs_$$corner.rpt 2>/dev/null || { echo "port arcs $$corner: no report"; status=1; }; \
	done; exit $$status

.PHONY: check-views check-views-fault
check-views: $(call as_built,$(VIEWS))
	$(call check_views,$(VIEWS_DIR),$(VIEWS_CHECK_DIR))

# Bad input for the views check, expected to fail: the LEF with one pixel
# input pin moved, beside the other views as built.
VIEWS_FAULT_DIR := $(BUILD)/faults/views
check-views-fault: $(VIEWS)
	@rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	@for view in $(filter-out %.lef,$(VIEWS)); do ln -s $(abspath $$view) $(VIEWS_FAULT_DIR)/; done
	@FAULT_LEF_IN=$(VIEWS_DIR)/$(FLOW_DESIGN).lef FAULT_LEF_OUT=$(VIEWS_FAULT_DIR)/$(FLOW_DESIGN).lef \
	  $(call run_pnr,tests/faults/moved_pin.tcl,$(BUILD)/faults/moved_pin.log) | grep '^fault'
	$(call check_views,$(VIEWS_FAULT_DIR),$(BUILD)/faults/views_check)

# Each register clock gate and leaf group of the core tree against the mean
# register arrival at SS, on a stage's database; the final one on its
# extracted parasitics unless GATES_PARASITICS names others.
GATES_STAGE ?= 20_finish
GATES_PARASITICS ?= $(if $(filter 20_finish,$(GATES_STAGE)),$(call views_spef,ss),estimate)

.PHONY: report-gates
report-gates: $(call flow_odb,$(GATES_STAGE)) $(filter-out estimate,$(GATES_PARASITICS))
	@FLOW_DIR=$(FLOW_DIR) SDC="$(FUNC_SDC)" GATES_CORNER=ss GATES_DB=$< GATES_PARASITICS=$(GATES_PARASITICS) \
	  $(call run_pnr,checks/report_clock_gates.tcl,$(FLOW_DIR)/gates_$(GATES_STAGE).log) > /dev/null \
	  || { tail -n 20 $(FLOW_DIR)/gates_$(GATES_STAGE).log; exit 1; }
	@sed -n '/^gates /,$$p' $(FLOW_DIR)/gates_$(GATES_STAGE).log

# clock trees of the routed block, one mode and corner a session
CLOCK_CHECK_DIR := $(BUILD)/signoff_setup/clocks
CLOCK_DB ?= $(VIEWS_DB)
CLOCK_PARASITICS ?= extracted
CLOCK_LIMIT_PS ?=
clock_env = FLOW_DIR=$(FLOW_DIR) CLOCK_DB=$(CLOCK_DB) $(if $(CLOCK_LIMIT_PS),CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS))

.PHONY: check-clocks
check-clocks: $(call as_built,$(CLOCK_DB) $(if $(filter extracted,$(CLOCK_PARASITICS)),$(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)))))
	@mkdir -p $(CLOCK_CHECK_DIR)
	@status=0; for mode in func shift; do for corner in $(VIEWS_CORNERS); do \
	  sdc="$(FUNC_SDC)"; test $$mode = shift && sdc=constraints/shift.sdc; \
	  report=$(CLOCK_CHECK_DIR)/$${mode}_$$corner.rpt; rm -f $$report; \
	  parasitics=$(if $(filter extracted,$(CLOCK_PARASITICS)),$(VIEWS_DIR)/$(FLOW_DESIGN)_$$corner.spef,estimate); \
	  $(clock_env) SDC="$$sdc" CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_PARASITICS=$$parasitics CLOCK_REPORT=$$report \
	    $(call run_pnr,checks/check_clocks.tcl,$(CLOCK_CHECK_DIR)/$${mode}_$$corner.log) > /dev/null || status=1; \
	  if [ -s $$report ]; then cat $$report; else echo "clock check $$mode $$corner: FAIL (no report, see $(CLOCK_CHECK_DIR)/$${mode}_$$corner.log)"; fi; \
	  grep -q "^clock check $$mode $$corner: PASS" $$report 2>/dev/null || status=1; \
	done; done; exit $$status

# scan_en timed in shift from its pin to every scan flop and clock gate, one corner a session
SCAN_ENABLE_DIR := $(BUILD)/signoff_setup/scan_enable
SCAN_ENABLE_SDC ?= constraints/shift.sdc

.PHONY: check-scan-enable
check-scan-enable: $(call as_built,$(VIEWS_DB) $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner))))
	@mkdir -p $(SCAN_ENABLE_DIR)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  report=$(SCAN_ENABLE_DIR)/$$corner.rpt; rm -f $$report; \
	  $(views_env) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) SCAN_ENABLE_REPORT=$$report \
	    $(call run_pnr,checks/report_scan_enable.tcl,$(SCAN_ENABLE_DIR)/$$corner.log) > /dev/null || status=1; \
	  if [ -s $$report ]; then cat $$report; else echo "scan enable $$corner: FAIL (no report, see $(SCAN_ENABLE_DIR)/$$corner.log)"; fi; \
	  grep -q "^scan enable $$corner: PASS" $$report 2>/dev/null || status=1; \
	done; exit $$status

# own checks on the routed block
FINAL_DEF := $(FINAL_DIR)/$(FLOW_DESIGN).final.def

.PHONY: check-floorplan-routed check-slots-routed check-vt-routed check-feed-points scan-routed

check-floorplan-routed: $(call as_built,$(FINAL_DEF))
	python3 checks/check_floorplan.py $(FINAL_DEF) --routed $(FLOORPLAN_GRADE_ARGS)

check-slots-routed: $(call as_built,$(FINAL_DEF))
	python3 checks/check_slots.py $(FINAL_DEF) --slots $(FINAL_DIR)/slots.tsv --report $(BUILD)/signoff_setup/slot_deviation.tsv

# The 1.125 GHz grade keeps the SLVT share of release 1.2 at most, and the
# 1.25 GHz grade the requirements' cap.
SLVT_GOAL_PCT := $(if $(filter 1g125,$(GRADE)),17.6,25)
FEED_POINTS_TOML := $(if $(FLOW_LEVEL),signoff/$(GRADE_NAME).toml,signoff/albula_dmr.grades.toml)
FEED_POINTS_ARGS := $(if $(FLOW_LEVEL),--on-crossings)

check-vt-routed: $(call as_built,$(FINAL_DEF))
	python3 checks/check_vt.py $(FINAL_DEF) --goal-pct $(SLVT_GOAL_PCT)

check-feed-points: $(call as_built,$(FINAL_DEF))
	python3 signoff/feed_points.py $(FINAL_DEF) --toml $(FEED_POINTS_TOML) $(FEED_POINTS_ARGS) --check

SCAN_ROUTED_DIR ?= $(BUILD)/signoff_setup/scan

scan-routed: $(call as_built,$(FINAL_DIR)/$(FLOW_DESIGN).final.v)
	$(MAKE) --no-print-directory scan SCAN_NETLIST=$(FINAL_DIR)/$(FLOW_DESIGN).final.v SCAN_DIR=$(SCAN_ROUTED_DIR) \
	  SCAN_RECORD=$(FINAL_DIR)/scan_chains.tsv

# Sign-off from a clean checkout, every level one after the other: every
# stage to gds and the views, then the sign-off command and the own checks.
# Each check runs even when one before it failed, and the target fails if any
# did. The command needs up to 36 GB, so only one whole run may go at a time.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_setup/steps
SIGNOFF_STEPS := signoff-run signoff-ir check-feed-points check-floorplan-routed check-slots-routed check-vt-routed \
  xcheck test-axi-reset test-busy-timing scan-routed check-clocks check-scan-enable check-views

.PHONY: signoff signoff-build signoff-run
# the frozen check compares the layout with the release 1.2 database
signoff-build: synth route views release-1.2

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff.out 2>&1; \
	  tail -n 1 $(SIGNOFF_LOGS)/signoff.out; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff.out

# The 1.125 GHz grade's drop with its feed points on the M8 crossings, the
# rule of the derivatives, on its released layout
.PHONY: signoff-ir-crossings
signoff-ir-crossings:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/albula_dmr_crossings.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ir_crossings \
	  > $(BUILD)/signoff/ir_crossings.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(BUILD)/signoff/ir_crossings.out; tail -n 1 $(BUILD)/signoff/ir_crossings.out; \
	  test $$status -eq 0 && grep -q '^PASS  ir ' $(BUILD)/signoff/ir_crossings.out && ! grep -q '^FAIL' $(BUILD)/signoff/ir_crossings.out

# The supply drop with each macro at its figure of the specification, in the
# power variant ir, whose power is not the block's. It runs the power and the
# drop alone, so its verdict is partial, and any failed item fails it.
.PHONY: signoff-ir
signoff-ir:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) -D power=ir --only power,ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ir \
	  > $(SIGNOFF_LOGS)/signoff_ir.out 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $(SIGNOFF_LOGS)/signoff_ir.out; tail -n 1 $(SIGNOFF_LOGS)/signoff_ir.out; \
	  test $$status -eq 0 && grep -q '^PASS  ir ' $(SIGNOFF_LOGS)/signoff_ir.out && ! grep -q '^FAIL' $(SIGNOFF_LOGS)/signoff_ir.out

signoff:
	@failed=""; for grade in $(GRADES); do \
	  echo "level $$grade"; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$${failed}"; exit 1; fi; \
	echo "make signoff: PASS, levels $(GRADES)"

.PHONY: signoff-grade
signoff-grade: signoff-build
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=PASS; \
	  else result=FAIL; failed="$$failed $$step"; fi; \
	  printf '%-24s %-5s %s\n' $$step $$result "$$(grep -v '^make: \*\*\* \[' $(SIGNOFF_LOGS)/$$step.log | grep . | tail -n 1)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff $(GRADE): FAIL ($${failed# }), logs in $(SIGNOFF_LOGS)"; exit 1; fi; \
	echo "make signoff $(GRADE): PASS"

# scan shift through every chain of the placed netlist
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(SCAN_DIR)/$(FLOW_DESIGN).placed.v
SCAN_RECORD ?= $(FLOW_DIR)/scan_chains.tsv
SCAN_SEED ?= 1
SCAN_RVT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_CELLS := $(SCAN_RVT_MODELS) $(SCAN_DIR)/cell_flavors.v
SCAN_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).sv)

$(SCAN_DIR)/cell_flavors.v: tb/models/cell_flavors.py
	@mkdir -p $(SCAN_DIR)
	python3 $< $(SCAN_RVT_MODELS) > $@

$(SCAN_DIR)/$(FLOW_DESIGN).placed.v: flow/write_netlist.tcl $(FLOW_COMMON) $(call flow_odb,12_detail_place)
	@mkdir -p $(SCAN_DIR)
	@$(flow_env) PLACED_NETLIST=$@ $(call run_pnr,flow/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log) > /dev/null \
	  || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }

# The scan flops get a clock-to-output delay from tb/scan_shift.sdf, so that a
# flop behind a clock gate or tree never samples its neighbour's new value.
# The bench takes each chain's flops, in order and polarity, from the stitch
# record traced through the netlist.
# $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	@mkdir -p $(2)
	@test -s $(1) || { echo "scan: $(1) is missing"; echo 'SCAN FAIL'; exit 1; }
	@python3 tb/models/scan_record.py $(SCAN_RECORD) $(1) $(SCAN_RVT_MODELS) > $(2)/scan_record.sv \
	  || { echo 'SCAN FAIL'; exit 1; }
	@echo "scan: $$(grep '^ *SDFH' $(1) | grep -c ' spare_') spare flops, in no chain, left out of the scan flop count"
	@printf '%s\n' $(addprefix -D,$(RTL_DEFINES)) $(SCAN_CELLS) $(SCAN_MODELS) $(1) $(2)/scan_record.sv tb/scan_shift_tb.sv \
	  "+scan_flops=$$(grep '^ *SDFH' $(1) | grep -vc ' spare_')" "+memories=$$(grep -c '^ *fakeram' $(1))" > $(2)/files.f
	@$(call run_gate_sim,$(2)/files.f,scan_shift_tb,$(SCAN_SEED),tb/scan_shift.sdf) > $(2)/scan.log 2>&1; status=$$?; \
	  grep -E '^(chain|memor|scan)' $(2)/scan.log; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(2)/scan.log; then echo 'SCAN PASS'; else echo 'SCAN FAIL'; exit 1; fi
endef

.PHONY: scan scan-fault-chain scan-fault-memory scan-fault-tails scan-fault-place
scan: $(call as_built,$(SCAN_NETLIST)) $(SCAN_DIR)/cell_flavors.v
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/shift)

# Bad inputs, both expected to fail. The first flop of chain 0 trades SI
# connections with the second, so it loops on itself and leaves the chain. The
# memories' chip enables are tied to scan_en, so the shift writes them.
scan-fault-chain: $(SCAN_NETLIST) $(SCAN_DIR)/cell_flavors.v
	@mkdir -p $(SCAN_DIR)/fault_chain
	@head=$$(grep -A 1 '\.A(scan_in\[0\])' $< | grep -o '\.Y([^)]*)' | sed 's/^\.Y(//; s/)$$//'); \
	  head=$${head:-scan_in\\[0\\]}; \
	  second=$$(grep -B 4 "\.SI($$head)" $< | grep -o '\.QN([^)]*)' | sed 's/^\.QN/.SI/'); \
	  sed -e "s/\.SI($$head)/.SI(swapped)/; s/$$second/.SI($$head)/; s/\.SI(swapped)/$$second/" \
	  $< > $(SCAN_DIR)/fault_chain/$(FLOW_DESIGN).v; \
	  test "$$(diff $< $(SCAN_DIR)/fault_chain/$(FLOW_DESIGN).v | grep -c '^>')" -eq 2 || { echo 'scan fault not made'; exit 1; }; \
	  echo "scan fault: $$second and .SI($$head) swapped"
	$(call scan_shift,$(SCAN_DIR)/fault_chain/$(FLOW_DESIGN).v,$(SCAN_DIR)/fault_chain)

scan-fault-memory: $(SCAN_NETLIST) $(SCAN_DIR)/cell_flavors.v
	@mkdir -p $(SCAN_DIR)/fault_memory
	@sed -e 's/\.ce_in([^)]*)/.ce_in(scan_en)/' $< > $(SCAN_DIR)/fault_memory/$(FLOW_DESIGN).v
	@test "$$(diff $< $(SCAN_DIR)/fault_memory/$(FLOW_DESIGN).v | grep -c '^>')" -eq 9 || { echo 'scan fault not made'; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/fault_memory/$(FLOW_DESIGN).v,$(SCAN_DIR)/fault_memory)

# Bad inputs, both expected to fail. The flops at position 460 of chains 2
# and 5 trade SI nets, so the chains swap tails and keep their lengths. With
# the flops at 461 trading too, the two at 460 change places alone, and each
# scan_out still returns its own chain's bits.
scan-fault-tails: $(call as_built,$(SCAN_NETLIST)) $(SCAN_DIR)/cell_flavors.v
	@mkdir -p $(SCAN_DIR)/fault_tails
	@python3 tests/faults/swap_scan_tails.py $(SCAN_RECORD) $(SCAN_NETLIST) $(SCAN_DIR)/fault_tails/$(FLOW_DESIGN).v
	$(call scan_shift,$(SCAN_DIR)/fault_tails/$(FLOW_DESIGN).v,$(SCAN_DIR)/fault_tails)

scan-fault-place: $(call as_built,$(SCAN_NETLIST)) $(SCAN_DIR)/cell_flavors.v
	@mkdir -p $(SCAN_DIR)/fault_place
	@python3 tests/faults/swap_scan_tails.py --one-flop $(SCAN_RECORD) $(SCAN_NETLIST) $(SCAN_DIR)/fault_place/$(FLOW_DESIGN).v
	$(call scan_shift,$(SCAN_DIR)/fault_place/$(FLOW_DESIGN).v,$(SCAN_DIR)/fault_place)

# Bad input for the clock check, expected to fail: four buffers delay the
# clock of one rank-1 register.
.PHONY: check-clocks-fault
$(BUILD)/faults/delayed_port_clock.odb: tests/faults/delayed_port_clock.tcl $(call as_built,$(VIEWS_DB))
	@mkdir -p $(BUILD)/faults
	@CLOCK_DB_IN=$(VIEWS_DB) CLOCK_DB_OUT=$@ $(flow_env) \
	  $(call run_pnr,$<,$(BUILD)/faults/delayed_port_clock.log) > /dev/null

check-clocks-fault: $(BUILD)/faults/delayed_port_clock.odb
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$< CLOCK_PARASITICS=estimate

# Bad input for the ECO stage: the routed database with slower cells on the
# worst setup path and faster ones on the worst hold path. The stage must find
# both, repair them and route the change clean.
ECO_PROBE_DIR ?= $(BUILD)/faults/eco
eco_clean := setup endpoints 0, hold endpoints 0 \(worst [0-9.]+ ps\), limit pins 0

.PHONY: eco-probe
eco-probe: $(call flow_odb,16_detail_route)
	@rm -rf $(ECO_PROBE_DIR) && mkdir -p $(ECO_PROBE_DIR)
	@cp $(FLOW_DIR)/slots.tsv $(ECO_PROBE_DIR)/
	@ECO_DB_IN=$< ECO_DB_OUT=$(ECO_PROBE_DIR)/16_detail_route.odb $(flow_env) \
	  $(call run_pnr,tests/faults/eco_setup_miss.tcl,$(ECO_PROBE_DIR)/fault.log) > /dev/null \
	  || { tail -n 20 $(ECO_PROBE_DIR)/fault.log; exit 1; }
	@$(flow_env) FLOW_DIR=$(ECO_PROBE_DIR) ECO_MODE=func ECO_FROM=16_detail_route ECO_STAGE=18_eco \
	  $(call run_pnr,flow/eco.tcl,$(ECO_PROBE_DIR)/18_eco.log) > /dev/null \
	  || { tail -n 20 $(ECO_PROBE_DIR)/18_eco.log; exit 1; }
	@grep '^eco func: ' $(ECO_PROBE_DIR)/18_eco.log
	@grep '^eco func: failing' $(ECO_PROBE_DIR)/18_eco.log | head -n 1 | grep -qvE '$(eco_clean)' \
	  || { echo 'eco probe: FAIL (the fault left nothing to repair)'; exit 1; }
	@grep '^eco func: failing' $(ECO_PROBE_DIR)/18_eco.log | tail -n 1 | grep -qE '$(eco_clean)' \
	  || { echo 'eco probe: FAIL (violations left after the repair)'; exit 1; }
	@echo 'eco probe: PASS'

# Bad inputs for the placement check and the reset check, expected to fail.
.PHONY: ci-place-fault xcheck-fault
ci-place-fault:
	$(MAKE) --no-print-directory ci-place FLOW_DIR=$(BUILD)/faults/flow FLOW_SDC=tests/faults/unmatched.sdc

xcheck-fault:
	rm -rf $(BUILD)/faults/xcheck && mkdir -p $(BUILD)/faults
	git worktree add --detach $(BUILD)/faults/xcheck HEAD > /dev/null
	cd $(BUILD)/faults/xcheck && git apply $(CURDIR)/tests/faults/sticky_without_reset.patch && $(MAKE) --no-print-directory xcheck; \
	  status=$$?; cd $(CURDIR) && git worktree remove --force $(BUILD)/faults/xcheck; exit $$status
