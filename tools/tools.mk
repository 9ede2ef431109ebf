# Tool names, versions in use and the command line of each step.
# The Makefile calls only the recipes below, so a change of tools stays in this folder.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
VIEW_TOOL := openroad

# Every run gets at most THREADS threads, pinned to CPUS.
THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)

# Synthesis
# $(1) output folder, $(2) LANES override (empty keeps the RTL default), $(3) 1 to write the
# equivalence reference and the stages beside the netlist
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* \
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*

define synthesize
	@mkdir -p $(1)
	env SYNTH_TOP='$(TOP)' SYNTH_RTL='$(RTL_FILES)' SYNTH_LANES='$(2)' SYNTH_SDC='$(wildcard $(FUNC_SDC))' \
	  SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_LIBS='$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(THREADS) \
	  SYNTH_OUT='$(1)' SYNTH_REFERENCE='$(3)' \
	  $(PINNED) $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	$(if $(filter 1,$(3)),$(PINNED) $(SYNTH_TOOL) ref --top $(TOP) $(if $(2),-G LANES=$(2)) \
	  $(foreach lib,$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW),--lib $(lib)) --remove-port scan_out --all-boxes \
	  --findings $(1)/reference.findings -o $(1)/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; })
endef

# Layout steps
# $(1) script, $(2) log file; the script reads its settings from the environment (flow/settings.tcl).
# The timer only warns of a constraint that matches nothing, so the log is searched for those warnings
# and the step fails on any.
LAYOUT_UNMATCHED := '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)'
define layout
	@mkdir -p $(dir $(2))
	env $(FLOW_ENV) THREADS=$(THREADS) $(PINNED) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@if grep -E $(LAYOUT_UNMATCHED) $(2); then echo "constraints that match nothing, in $(2)"; exit 1; fi
endef

# Pictures, which the layout tool does not draw
# $(1) script, $(2) log file
define picture
	@mkdir -p $(dir $(2))
	env $(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(PINNED) $(VIEW_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Equivalence of a layout netlist with the RTL
# $(1) netlist, $(2) work folder (a real path, not through the build link)
EQUIV_BUDGET_S ?= 1500
define prove
	rm -rf $(2) && mkdir -p $(2)/in
	env EQUIV_TOP='$(TOP)' EQUIV_LIBS='$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)' \
	  EQUIV_NETLIST='$(1)' EQUIV_STAGES='$(SYNTH_DIR)/stages' EQUIV_WORK='$(2)' \
	  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(THREADS) PINNED='$(PINNED)' \
	  EQUIV_TOOL=$(EQUIV_TOOL) tools/equiv.sh
endef

# Four-state simulation
# The design starts with every flop and memory unknown, both resets are held for their minimum length,
# and no control output may be unknown afterwards. fourstate-fails runs the same bench with no reset
# and must fail, which shows that the bench can see an unknown output.
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_SRAM_MODELS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(m).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
FOURSTATE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(FOURSTATE_SRAM_MODELS)

fourstate_goal := $(.DEFAULT_GOAL)

.PHONY: fourstate fourstate-fails
$(FOURSTATE_DIR)/files.f: $(RTL_FILES) $(BENCH_DIR)/fourstate_tb.sv FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(RTL_FILES) $(BENCH_DIR)/fourstate_tb.sv; printf -- '-v %s\n' $(FOURSTATE_MODELS); } > $@

fourstate: $(FOURSTATE_DIR)/files.f
	$(PINNED) poppy sim -f $< --top fourstate_tb --seed 1 > $(FOURSTATE_DIR)/fourstate.log 2>&1 \
	  || { grep -v '^ *$$' $(FOURSTATE_DIR)/fourstate.log | tail -20; exit 1; }
	@grep '^fourstate:' $(FOURSTATE_DIR)/fourstate.log

fourstate-fails: $(FOURSTATE_DIR)/files.f
	@if $(PINNED) poppy sim -f $< --top fourstate_tb --seed 1 +reset_cycles=0 \
	  > $(FOURSTATE_DIR)/no_reset.log 2>&1; then \
	  echo "the four-state bench passed without a reset"; exit 1; fi
	@grep -q 'is unknown' $(FOURSTATE_DIR)/no_reset.log \
	  || { tail -20 $(FOURSTATE_DIR)/no_reset.log; echo "the four-state bench failed for another reason"; exit 1; }
	@echo "the four-state bench found unknown outputs without a reset, as it must"

# Bench runs with the unit checks
# Every run of the revision's bench again, with tb/quinag_pic_checks.sv bound into the design and the kit's cell
# and SRAM models. Every flop and memory starts unknown, which stands in for the runs' random starts. The SRAM
# models' timing checks are off, since the RTL has no delays.
define bench_checks
	PINNED='$(PINNED)' tools/bench_checks.sh $(DESIGN) $(BENCH_DIR)/quinag_pic_checks.sv $(1) $(FOURSTATE_MODELS)
endef

# Scan shift simulation of a layout netlist
# $(1) netlist, $(2) chain table, $(3) work folder, which gets the file list and scan_shift.log. It is one
# shell command, so that a caller can test its status. The cell models run with zero delays and no timing
# checks, and every flop starts unknown.
SCAN_SHIFT_TIMEOUT_S ?= 600
scan_shift = mkdir -p $(3) && { printf '%s\n' $(filter %_pkg.sv,$(RTL_FILES)) $(1) $(BENCH_DIR)/scan_shift_tb.sv; \
  printf -- '-v %s\n' $(FOURSTATE_MODELS); } > $(3)/files.f \
  && $(PINNED) timeout $(SCAN_SHIFT_TIMEOUT_S) poppy sim -f $(3)/files.f --top scan_shift_tb -nospecify \
  --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) +chains=$(2) > $(3)/scan_shift.log 2>&1

# Layout tool settings that the stages from the clock tree on take (flow/settings.tcl, tool_setup)
LAYOUT_SETUP := tools/layout_setup.tcl

# Layout tool options that OpenROAD's commands lack, as procedures that every layout stage sources
LAYOUT_PROCS := tools/layout_procs.tcl

# GDS merge, which the layout tool leaves to KLayout
# $(1) script, $(2) log file, $(3) DEF, $(4) GDS, $(5) LEF files, $(6) cell layouts
GDS_TOOL := klayout
define merge_gds
	@mkdir -p $(dir $(2))
	$(PINNED) $(GDS_TOOL) -b -r $(1) -rd def_file=$(3) -rd gds_file=$(4) -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files='$(5)' -rd cell_layouts='$(6)' > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Targets here must not become the default goal of the Makefile that includes this file.
ifeq ($(fourstate_goal),)
.DEFAULT_GOAL :=
endif
