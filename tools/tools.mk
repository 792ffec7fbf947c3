GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 4

DESIGN_JSON ?= design.json
design_key = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]); print(" ".join(value) if isinstance(value, list) else value or "")' $(DESIGN_JSON) $(1))
TOP ?= $(call design_key,top)
RTL_FILES ?= $(call design_key,files)
RTL_INC ?= $(call design_key,inc)
RTL_DEFINES ?= $(call design_key,defines)
MACROS ?= $(call design_key,macros)

# slow corner; standard cells come first because the first library sets the units
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

# synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_SDC = $(SYNTH_DIR)/$(TOP).synth.sdc
SYNTH_CONSTRAINTS ?= constraints/func.sdc
SYNTH_EFFORT ?= high
SYNTH_FIGURES ?= leak_price 0.04 derate 0.05

.PHONY: synth FORCE
FORCE:

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# synthesis runs again only when the content of its inputs changes
$(SYNTH_DIR)/synth.inputs: tools/synth.tcl tools/tools.mk $(SYNTH_CONSTRAINTS) $(RTL_FILES) $(DESIGN_JSON) FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs | $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" TOOL_THREADS=$(TOOL_THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_MACROS="$(MACROS)" \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# gatesyn reads each constraint file in a scope of its own, so the files
# are joined into one
$(SYNTH_SDC): $(SYNTH_CONSTRAINTS)
	@mkdir -p $(SYNTH_DIR)
	cat $^ > $@

# equivalence of a netlist with the rtl
# the checker refuses paths through the build link and inputs in its own folder, so it runs in the
# real parent of the netlist's folder.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_CONSTANTS ?=
EQUIV_GOLDEN_X ?= free
EQUIV_WALL_S ?= 7200
equiv_root = $(dir $(SYNTH_DIR))
equiv_path = $(patsubst $(equiv_root)%,%,$(1))
quote_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]
comma := ,

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	$(GATESYN) ref --top $(TOP) --threads $(TOOL_THREADS) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(addprefix -I ,$(RTL_INC)) $(addprefix -D ,$(RTL_DEFINES)) \
	  -o $(EQUIV_DIR)/$(TOP).ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(call equiv_path,$(EQUIV_DIR)/$(TOP).ref.v)', '$(call equiv_path,$(EQUIV_DIR)/$(TOP).ref.v.boxes)']" \
	  "  - ['$(call equiv_path,$(EQUIV_NETLIST))', '$(call equiv_path,$(EQUIV_DIR)/$(TOP).ref.v.boxes)']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(call quote_list,$(CELL_LIBS) $(MACRO_LIBS))" \
	  "mode: replace" \
	  "golden_x: $(EQUIV_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'axi_clk']" \
	  "control_rule: off" \
	  "hints: ['$(call equiv_path,$(EQUIV_HINTS))']" \
	  $(if $(EQUIV_CONSTANTS),"constants: {$(EQUIV_CONSTANTS)}") \
	  "threads: $(TOOL_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: '$(call equiv_path,$(EQUIV_DIR)/report.json)'" \
	  "log_file: '$(call equiv_path,$(EQUIV_DIR)/equiv.log)'" \
	  > $(EQUIV_DIR)/job.yaml
	cd $(equiv_root) && cd "$$(pwd -P)" && $(EQCHECK) --config $(call equiv_path,$(EQUIV_DIR)/job.yaml) > /dev/null 2>&1 \
	  || { tail -n 5 $(call equiv_path,$(EQUIV_DIR)/equiv.log); exit 1; }
	@tail -n 1 $(EQUIV_DIR)/equiv.log

# place and route: $(call run_pnr,SCRIPT,LOG)
run_pnr = $(LAYPNR) -threads $(TOOL_THREADS) -no_splash -exit -log $(2) $(1)

# simulation: $(call run_sim,FILE_LIST,TOP,SEED)
run_sim = $(POPPY) sim --threads $(TOOL_THREADS) -f $(1) --top $(2) --seed $(3)

# gate-level simulation with delays from an SDF: $(call run_gate_sim,FILE_LIST,TOP,SEED,SDF)
run_gate_sim = $(POPPY) sim --threads $(TOOL_THREADS) -sdf $(4) -f $(1) --top $(2) --seed $(3)
