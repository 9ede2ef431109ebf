# Quinag-PIC build

TOP := quinag_pic
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
REPORTS := $(FLOW_DIR)/reports

# RTL: the files of design.json, else every file in rtl/ with the package first
RTL_FILES ?= $(if $(wildcard design.json),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv))))
FUNC_SDC ?= constraints/func.sdc
SIGNOFF_HOME ?= /opt/signoff

# LANES overrides the RTL parameter at synthesis only; empty keeps the RTL default.
LANES ?=
COUNT_LANES := 3 4 5 6

# Kit views, slow corner
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
WIRE_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

include tools/tools.mk

FLOW_ENV := FLOW_TOP='$(TOP)' FLOW_DIR='$(FLOW_DIR)' FLOW_NETLIST='$(SYNTH_DIR)/$(TOP).v' \
  FLOW_SDC='$(FUNC_SDC)' FLOW_RC='$(WIRE_RC)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
  FLOW_LIBS='$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)'

.PHONY: all synth counts floorplan gpl place equiv picture clean-flow FORCE
.DELETE_ON_ERROR:

all: place picture

# Input stamps
# A stage reruns when the content of its inputs changes, not their dates. Its inputs are hashed into a
# stamp, which is rewritten only when the hash differs, and the stage depends on the stamp.
# $(1) stamp name, $(2) input files, $(3) settings text that also counts
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(wildcard $(FUNC_SDC)) tools/synth.tcl tools/tools.mk
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(LANES) $(RTL_FILES)))

FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/grid.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),))

GPL_INPUTS := $(FLOW_DIR)/1_3_grid.odb $(FUNC_SDC) flow/settings.tcl flow/global_place.tcl flow/scan_stitch.tcl \
  flow/checks.tcl flow/density.tcl
$(eval $(call stamp,gpl,$(GPL_INPUTS),))

PLACE_INPUTS := $(FLOW_DIR)/2_2_scan_stitch.odb $(FUNC_SDC) flow/settings.tcl flow/detail_place.tcl \
  flow/timing_report.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),))

PICTURE_INPUTS := $(FLOW_DIR)/3_detail_place.def flow/picture.tcl
$(eval $(call stamp,picture,$(PICTURE_INPUTS),))

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/units.csv

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(LANES),1)

$(SYNTH_DIR)/units.csv: $(SYNTH_DIR)/$(TOP).v flow/unit_cells.py
	python3 flow/unit_cells.py --lib $(CELL_LIB_SLOW) $< > $@

# Cell counts for every LANES value
counts: $(SYNTH_DIR)/counts.csv

$(SYNTH_DIR)/counts.csv: $(foreach n,$(COUNT_LANES),$(SYNTH_DIR)/lanes_$(n)/units.csv) flow/unit_cells.py
	python3 flow/unit_cells.py --table $(foreach n,$(COUNT_LANES),$(n)=$(SYNTH_DIR)/lanes_$(n)/units.csv) > $@

define lanes_rule
$(eval $(call stamp,synth_lanes_$(1),$(SYNTH_INPUTS),$(TOP) $(1) $(RTL_FILES)))
$(SYNTH_DIR)/lanes_$(1)/$(TOP).v: $(STAMPS)/synth_lanes_$(1).sha
	$$(call synthesize,$(SYNTH_DIR)/lanes_$(1),$(1),0)
$(SYNTH_DIR)/lanes_$(1)/units.csv: $(SYNTH_DIR)/lanes_$(1)/$(TOP).v flow/unit_cells.py
	python3 flow/unit_cells.py --lib $(CELL_LIB_SLOW) $$< > $$@
endef
$(foreach n,$(COUNT_LANES),$(eval $(call lanes_rule,$(n))))

# Floorplan, scan flops and power grid
floorplan: $(FLOW_DIR)/1_3_grid.odb

$(FLOW_DIR)/1_3_grid.odb: $(STAMPS)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/1_floorplan.log)

# Global placement and scan stitching: what CI runs
gpl: $(FLOW_DIR)/2_2_scan_stitch.odb

$(FLOW_DIR)/2_2_scan_stitch.odb: $(STAMPS)/gpl.sha
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/logs/2_global_place.log)

# Detailed placement and the placed timing report
place: $(FLOW_DIR)/3_detail_place.odb

$(FLOW_DIR)/3_detail_place.odb: $(STAMPS)/place.sha
	$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/logs/3_detail_place.log)

$(FLOW_DIR)/3_detail_place.def: $(FLOW_DIR)/3_detail_place.odb

# Equivalence of the last netlist of the CI flow with the RTL
equiv: $(FLOW_DIR)/2_2_scan_stitch.odb $(SYNTH_DIR)/$(TOP).v
	$(call prove,$(FLOW_DIR)/2_2_scan_stitch.v,$(realpath $(BUILD))/equiv)

# Layout picture, and the density map of the first global placement
picture: $(REPORTS)/layout.png $(REPORTS)/density.png

$(REPORTS)/layout.png: $(STAMPS)/picture.sha
	$(call picture,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)

$(REPORTS)/density.png: $(FLOW_DIR)/2_2_scan_stitch.odb flow/density_map.py
	python3 flow/density_map.py $(REPORTS)/density.csv $@

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
