# Quinag-PIC build

TOP := quinag_pic

# Revision: base, or edch (the final drop). The final drop's RTL and bench are the base's with the patches
# in eco/edch/ applied to a copy under build/edch/src/, and its layout starts from the base's final database.
# mr1 and edch_mr1 are metal revision 1 of each; here they give only their sources and bench, which the low-power
# layouts build on (their layouts are release 1.2's, made by a metal change that runs at commit 543ae1c). lp and
# edch_lp are the low-power layouts: metal revision 1's sources with eco/lp/rtl.patch and eco/lp/rtl_mends.patch
# applied last, laid out in full in the base's outline.
REVISION ?= base
ifeq ($(REVISION),base)
BUILD := build
DESIGN := design.json
BENCH_DIR := tb
SIGNOFF_CONFIG := signoff/quinag_pic.toml
else ifeq ($(REVISION),edch)
BUILD := build/edch
DESIGN := eco/edch/design.json
SOURCE_COPY := $(BUILD)/src
BENCH_DIR := $(SOURCE_COPY)/tb
SIGNOFF_CONFIG := signoff/quinag_pic_edch.toml
BASE_FINAL_DB := build/flow/6_final.odb
else ifeq ($(REVISION),mr1)
BUILD := build/mr1
DESIGN := eco/mr1/design.json
SOURCE_COPY := $(BUILD)/src
BENCH_DIR := $(SOURCE_COPY)/tb
SIGNOFF_CONFIG := signoff/quinag_pic_mr1.toml
ECO_PATCH_DIRS := eco/mr1
RTL_ONLY := yes
else ifeq ($(REVISION),edch_mr1)
BUILD := build/edch_mr1
DESIGN := eco/mr1/design_edch.json
SOURCE_COPY := $(BUILD)/src
BENCH_DIR := $(SOURCE_COPY)/tb
SIGNOFF_CONFIG := signoff/quinag_pic_edch_mr1.toml
ECO_PATCH_DIRS := eco/edch eco/mr1
RTL_ONLY := yes
else ifeq ($(REVISION),lp)
BUILD := build/lp
DESIGN := eco/lp/design.json
SOURCE_COPY := $(BUILD)/src
BENCH_DIR := $(SOURCE_COPY)/tb
SIGNOFF_CONFIG := signoff/quinag_pic_lp.toml
ECO_PATCH_DIRS := eco/mr1 eco/lp
BASE_FINAL_DB := build/flow/6_final.odb
LOW_POWER := base
else ifeq ($(REVISION),edch_lp)
BUILD := build/edch_lp
DESIGN := eco/lp/design_edch.json
SOURCE_COPY := $(BUILD)/src
BENCH_DIR := $(SOURCE_COPY)/tb
SIGNOFF_CONFIG := signoff/quinag_pic_edch_lp.toml
ECO_PATCH_DIRS := eco/edch eco/mr1 eco/lp
BASE_FINAL_DB := build/flow/6_final.odb
LOW_POWER := edch
else
$(error REVISION is base, edch, mr1, edch_mr1, lp or edch_lp, not $(REVISION))
endif

# Metal revision 1's layout change on release 1.1's layouts (flow/mr1_eco.tcl, flow/mr1_route.tcl,
# flow/mr1_final.tcl, flow/mr1_picture.py, flow/fill_eco.py, scripts/splice_routes.py, scripts/mask_list*.py and
# eco/mr1/nets_*.tcl) stays in the tree outside the build; it runs at commit 543ae1c.
RTL_GOALS := sources bench bench-checks ci-bench ci-signoff mutants
ifdef RTL_ONLY
ifneq ($(filter-out $(RTL_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error REVISION=$(REVISION) serves only $(RTL_GOALS) here; its layouts are built at commit 543ae1c)
endif
endif

# Stage scripts. The low-power layouts take scripts of their own for the stages that they change, so the
# released layouts' stages keep every input.
GPL_SCRIPT := flow/global_place.tcl
PLACE_SCRIPT := flow/detail_place.tcl
CTS_SCRIPT := flow/clock_tree.tcl
ECO_SCRIPT := flow/eco.tcl
LP_FLOW =
ifdef LOW_POWER
GPL_SCRIPT := flow/lp_global_place.tcl
PLACE_SCRIPT := flow/lp_detail_place.tcl
CTS_SCRIPT := flow/lp_clock_tree.tcl
ECO_SCRIPT := flow/lp_eco.tcl
LAYOUT_PROCS_LP := tools/layout_procs_lp.tcl
LP_FLOW = flow/lp_settings.tcl flow/lp_trees.tcl flow/lp_sram_registers.tcl flow/lp_sram_inputs.tcl $(LAYOUT_PROCS_LP)
endif

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
REPORTS := $(FLOW_DIR)/reports

# RTL: the files of the revision's design file, else every file in rtl/ with the package first
RTL_FILES ?= $(if $(wildcard $(DESIGN)),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv))))
FUNC_SDC ?= constraints/func.sdc
SIGNOFF_HOME ?= /opt/signoff

# LANES overrides the RTL parameter at synthesis only; empty keeps the RTL default.
LANES ?=
COUNT_LANES := 3 4 5 6

# Kit views, slow corner
# Sign-off reads the open flow's IHP platform views where it has them and the kit's otherwise, so we lay
# out with the same files. The two technology LEFs name their via rules differently.
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
platform_or_kit = $(firstword $(wildcard $(PLATFORM)/$(1)) $(KIT)/$(2))
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAMS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(call platform_or_kit,lef/$(m).lef,sg13g2_sram/lef/$(m).lef))
SRAM_LIBS_SLOW := $(foreach m,$(SRAMS),\
  $(call platform_or_kit,lib/$(m)_slow_1p08V_125C.lib,sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib))
WIRE_RC := $(PLATFORM)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW) $(WIRE_RC)

# Fast corner, extraction rules and cell layouts, from the clock tree on
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_FAST := $(foreach m,$(SRAMS),\
  $(call platform_or_kit,lib/$(m)_fast_1p32V_m55C.lib,sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib))
EXTRACTION_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
CELL_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBS_TYP := $(foreach m,$(SRAMS),\
  $(call platform_or_kit,lib/$(m)_typ_1p20V_25C.lib,sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib))
LAYER_MAP := $(PLATFORM)/sg13g2.map
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
ROUTE_VIEWS := $(KIT_VIEWS) $(CELL_LIB_FAST) $(SRAM_LIBS_FAST) $(EXTRACTION_RULES)

include tools/tools.mk

FLOW_ENV := FLOW_TOP='$(TOP)' FLOW_DIR='$(FLOW_DIR)' FLOW_NETLIST='$(SYNTH_DIR)/$(TOP).v' \
  FLOW_SDC='$(FUNC_SDC)' FLOW_RC='$(WIRE_RC)' FLOW_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' \
  FLOW_LIBS='$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)' FLOW_LIBS_FAST='$(CELL_LIB_FAST) $(SRAM_LIBS_FAST)' \
  FLOW_RCX='$(EXTRACTION_RULES)' FLOW_TOOL_SETUP='$(LAYOUT_SETUP)' FLOW_TOOL_PROCS='$(LAYOUT_PROCS)' \
  FLOW_BASE_DB='$(BASE_FINAL_DB)' FLOW_BASE_FLOORPLAN='$(FLOW_DIR)/base_floorplan.def'
FLOW_ENV += $(if $(LOW_POWER),FLOW_TOOL_PROCS_LP='$(LAYOUT_PROCS_LP)')

.PHONY: all synth counts floorplan gpl place cts grt route eco gds final layout equiv picture clean-flow FORCE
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

# The final drop's sources: a copy of rtl/ and tb/ with the patches applied
ifdef SOURCE_COPY
ECO_PATCH_DIRS ?= eco/edch
ECO_PATCHES := $(foreach dir,$(ECO_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))
$(eval $(call stamp,sources,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),))

$(SOURCE_COPY)/applied: $(STAMPS)/sources.sha
	rm -rf $(SOURCE_COPY) && mkdir -p $(SOURCE_COPY)
	cp -r rtl tb $(SOURCE_COPY)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(SOURCE_COPY) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(filter $(SOURCE_COPY)/%,$(RTL_FILES)) $(BENCH_DIR)/fourstate_tb.sv $(BENCH_DIR)/scan_shift_tb.sv: $(SOURCE_COPY)/applied ;
endif

.PHONY: sources
sources: $(if $(SOURCE_COPY),$(SOURCE_COPY)/applied)

SYNTH_INPUTS := $(RTL_FILES) $(wildcard $(FUNC_SDC)) tools/synth.tcl tools/tools.mk $(KIT_VIEWS)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(LANES) $(RTL_FILES)))

# A later revision takes the outline, rows, tracks, pins, macros and keep-outs from the base's final database.
ifdef BASE_FINAL_DB
FLOORPLAN_SCRIPT := flow/floorplan_from_base.tcl
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FLOW_DIR)/base_floorplan.def $(FUNC_SDC) $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) \
  $(FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/grid.tcl
$(eval $(call stamp,base_floorplan,$(BASE_FINAL_DB) $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) flow/base_floorplan.tcl,))

$(BASE_FINAL_DB): FORCE
	$(MAKE) --no-print-directory REVISION=base eco

$(FLOW_DIR)/base_floorplan.def: $(STAMPS)/base_floorplan.sha
	$(call layout,flow/base_floorplan.tcl,$(FLOW_DIR)/logs/1_0_base_floorplan.log)
else
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(FUNC_SDC) $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) $(FLOORPLAN_SCRIPT) \
  flow/scan_swap.tcl flow/grid.tcl
endif
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),))

GPL_INPUTS := $(FLOW_DIR)/1_3_grid.odb $(FUNC_SDC) $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) $(GPL_SCRIPT) $(LP_FLOW) \
  flow/port_registers.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
  flow/checks.tcl flow/density.tcl
$(eval $(call stamp,gpl,$(GPL_INPUTS),))

PLACE_INPUTS := $(FLOW_DIR)/2_2_scan_stitch.odb $(FUNC_SDC) $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) $(PLACE_SCRIPT) $(LP_FLOW) \
  flow/timing_report.tcl
$(eval $(call stamp,place,$(PLACE_INPUTS),))

CTS_INPUTS := $(FLOW_DIR)/3_detail_place.odb $(FUNC_SDC) $(ROUTE_VIEWS) $(LAYOUT_SETUP) flow/settings.tcl $(LAYOUT_PROCS) \
  $(CTS_SCRIPT) $(LP_FLOW) flow/clock_arrival.tcl flow/clock_report.tcl flow/corner_report.tcl
$(eval $(call stamp,cts,$(CTS_INPUTS),))

GRT_INPUTS := $(FLOW_DIR)/4_2_cts_repair.odb $(FUNC_SDC) $(ROUTE_VIEWS) $(LAYOUT_SETUP) flow/settings.tcl $(LAYOUT_PROCS) \
  flow/global_route.tcl flow/corner_report.tcl
$(eval $(call stamp,grt,$(GRT_INPUTS),))

ROUTE_INPUTS := $(FLOW_DIR)/5_1_global_route.odb $(FUNC_SDC) $(ROUTE_VIEWS) $(LAYOUT_SETUP) flow/settings.tcl $(LAYOUT_PROCS) \
  flow/detail_route.tcl flow/corner_report.tcl flow/clock_arrival.tcl flow/clock_report.tcl
$(eval $(call stamp,route,$(ROUTE_INPUTS),))

ECO_HOLD_INPUTS := $(FLOW_DIR)/5_3_fill.odb $(FUNC_SDC) $(ROUTE_VIEWS) $(LAYOUT_SETUP) flow/settings.tcl $(LAYOUT_PROCS) \
  flow/eco_hold.tcl flow/eco_cells.tcl
$(eval $(call stamp,eco_hold,$(ECO_HOLD_INPUTS),))

ECO_INPUTS := $(FLOW_DIR)/6_1_hold.odb $(FUNC_SDC) $(ROUTE_VIEWS) $(LAYOUT_SETUP) flow/settings.tcl $(LAYOUT_PROCS) $(ECO_SCRIPT) \
  $(LP_FLOW) flow/eco_cells.tcl flow/corner_report.tcl flow/clock_arrival.tcl flow/clock_report.tcl
$(eval $(call stamp,eco,$(ECO_INPUTS),))

GDS_INPUTS := $(FLOW_DIR)/6_final.def $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(LAYER_MAP) $(CELL_GDS) $(SRAM_GDS) \
  flow/gds.py flow/fill.py
$(eval $(call stamp,gds,$(GDS_INPUTS),))

PICTURE_INPUTS := $(FLOW_DIR)/3_detail_place.def flow/picture.tcl
$(eval $(call stamp,picture,$(PICTURE_INPUTS),))

ROUTE_PICTURE_INPUTS := $(FLOW_DIR)/6_final.gds flow/route_picture.py
$(eval $(call stamp,route_picture,$(ROUTE_PICTURE_INPUTS),))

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
	$(call layout,$(FLOORPLAN_SCRIPT),$(FLOW_DIR)/logs/1_floorplan.log)

# Global placement and scan stitching: what CI runs
gpl: $(FLOW_DIR)/2_2_scan_stitch.odb

$(FLOW_DIR)/2_2_scan_stitch.odb: $(STAMPS)/gpl.sha
	$(call layout,$(GPL_SCRIPT),$(FLOW_DIR)/logs/2_global_place.log)

# Detailed placement and the placed timing report
place: $(FLOW_DIR)/3_detail_place.odb

$(FLOW_DIR)/3_detail_place.odb: $(STAMPS)/place.sha
	$(call layout,$(PLACE_SCRIPT),$(FLOW_DIR)/logs/3_detail_place.log)

$(FLOW_DIR)/3_detail_place.def: $(FLOW_DIR)/3_detail_place.odb

# Clock trees, then repair on propagated clocks at the slow and fast corners
cts: $(FLOW_DIR)/4_2_cts_repair.odb

$(FLOW_DIR)/4_2_cts_repair.odb: $(STAMPS)/cts.sha
	$(call layout,$(CTS_SCRIPT),$(FLOW_DIR)/logs/4_clock_tree.log)

# Global routing with timing and antenna repair
grt: $(FLOW_DIR)/5_1_global_route.odb

$(FLOW_DIR)/5_1_global_route.odb: $(STAMPS)/grt.sha
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/logs/5_1_global_route.log)

# Detailed routing and fill
route: $(FLOW_DIR)/5_3_fill.odb

$(FLOW_DIR)/5_3_fill.odb: $(STAMPS)/route.sha
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/logs/5_2_detail_route.log)

# ECO on the routed database: hold at the fast corner alone, then setup and slew repair, the changed
# nets routed again, fill, and the final database, DEF and netlist
eco: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_1_hold.odb: $(STAMPS)/eco_hold.sha
	$(call layout,flow/eco_hold.tcl,$(FLOW_DIR)/logs/6_1_eco_hold.log)

$(FLOW_DIR)/6_final.odb: $(STAMPS)/eco.sha
	$(call layout,$(ECO_SCRIPT),$(FLOW_DIR)/logs/6_2_eco.log)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# GDS: the routed DEF merged with the kit's cell and SRAM layouts, then the fill for the kit's density rules
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(call merge_gds,flow/gds.py,$(FLOW_DIR)/logs/6_gds.log,$(FLOW_DIR)/6_final.def,$(FLOW_DIR)/6_merged.gds,\
	  $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS),$(CELL_GDS) $(SRAM_GDS))
	$(PINNED) $(GDS_TOOL) -b -r flow/fill.py -rd gds_file=$(FLOW_DIR)/6_merged.gds -rd filled_file=$@ \
	  > $(FLOW_DIR)/logs/6_fill.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/6_fill.log; exit 1; }

# Routed layout picture
final: $(REPORTS)/route.png

$(REPORTS)/route.png: $(STAMPS)/route_picture.sha
	$(PINNED) $(GDS_TOOL) -b -r flow/route_picture.py -rd gds_file=$(FLOW_DIR)/6_final.gds -rd png_file=$@ \
	  > $(FLOW_DIR)/logs/route_picture.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/route_picture.log; exit 1; }

layout: gds final

# Equivalence of the last netlist of the CI flow with the RTL
equiv: $(FLOW_DIR)/2_2_scan_stitch.odb $(SYNTH_DIR)/$(TOP).v
	$(call prove,$(FLOW_DIR)/2_2_scan_stitch.v,$(realpath $(FLOW_DIR))/equiv)

# Layout picture, and the density map of the first global placement
picture: $(REPORTS)/layout.png $(REPORTS)/density.png

$(REPORTS)/layout.png: $(STAMPS)/picture.sha
	$(call picture,flow/picture.tcl,$(FLOW_DIR)/logs/picture.log)

$(REPORTS)/density.png: $(FLOW_DIR)/2_2_scan_stitch.odb flow/density_map.py
	python3 flow/density_map.py $(REPORTS)/density.csv $@

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# ----------------------------------------------------------------------------------------------------------
# Checks and continuous integration
# ----------------------------------------------------------------------------------------------------------

PLACED_DEF := $(FLOW_DIR)/2_2_scan_stitch.def
CHECK_DIR := $(BUILD)/checks
CI_STEPS := ci-signoff bench-checks gpl equiv early check-floorplan check-floorplan-fails fourstate fourstate-fails \
  scanshift-placed scanshift-fails-placed \
  edch:ci-signoff edch:bench-checks edch:gpl edch:equiv edch:early edch:check-floorplan \
  mr1:ci-bench edch_mr1:ci-bench \
  lp:ci-bench lp:gpl lp:equiv lp:early lp:check-floorplan lp:lockstep lp:mends-fails \
  edch_lp:ci-bench edch_lp:gpl edch_lp:equiv edch_lp:early edch_lp:check-floorplan edch_lp:lockstep \
  edch_lp:mends-fails

.PHONY: ci ci-bench ci-signoff mutants signoff readme-picture bench bench-checks early check-floorplan check-floorplan-fails

# Every step runs even after one has failed, so that one CI run reports them all. A step named REVISION:STEP
# runs STEP on that revision (edch, mr1, edch_mr1, lp or edch_lp). Steps that read the placed layout are counted as
# failed, without a second attempt at the flow, once that revision's gpl has failed. A failing own check whose name stands in
# signoff/pending is open, and one that passes must leave it.
CI_AFTER_GPL := equiv early check-floorplan scanshift-placed scanshift-fails-placed
CI_PENDABLE := fourstate

# The sign-off command's mutation verdict on one commit changes from run to run with the processor's speed
# (runs/r25_mutation_analysis.rst), so no row in signoff/pending fits every run. A revision's ci-signoff runs through
# scripts/mutation_step.py, which runs the check again with or without that revision's mutation row after a run that
# failed on that row's side of the verdict alone, up to four runs, and stops at any other failure.
ci:
	@passed=0; failed=0; open=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; started=$$(date +%s); \
	  case $$step in *:*) revision=$${step%%:*}; target=$${step#*:}; gpl=$$revision:gpl;; \
	    *) revision=base; target=$$step; gpl=gpl;; esac; \
	  case " $$failures " in *" $$gpl "*) case " $(CI_AFTER_GPL) " in *" $$target "*) \
	    echo "==== $$step not run: $$gpl failed"; failed=$$((failed + 1)); failures="$$failures $$step"; continue;; \
	  esac;; esac; \
	  listed=no; \
	  case " $(CI_PENDABLE) " in *" $$step "*) grep -q "^$$step[[:space:]]" signoff/pending 2> /dev/null && listed=yes;; esac; \
	  name=quinag_pic; [ $$revision = base ] || name=quinag_pic_$$revision; \
	  result=fail; \
	  if [ $$target = ci-signoff ]; then python3 scripts/mutation_step.py $$revision $$name && result=pass; \
	  elif $(MAKE) --no-print-directory REVISION=$$revision $$target; then result=pass; fi; \
	  if [ $$result = pass ]; then \
	    if [ $$listed = yes ]; then echo "==== $$step passed but stands in signoff/pending"; \
	      failed=$$((failed + 1)); failures="$$failures $$step"; else passed=$$((passed + 1)); fi; \
	  elif [ $$listed = yes ]; then echo "==== $$step open, as signoff/pending lists"; open=$$((open + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "==== $$step failed"; fi; \
	  echo "==== $$step took $$(($$(date +%s) - started)) s"; \
	done; \
	echo "==== failed:$${failures:- none}; open: $$open"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Metal revision 1 and the low-power layouts in CI: lock, design and bench. Their mutation checks and coverage run
# in make signoff, since more mutation checks would take CI well past the 20 minutes that it aims at.
ci-bench: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS)

# The mutation check runs in CI too. make mutants repeats it with coverage, with CI's job count.
ci-signoff: sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

mutants: sources
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# The routed layout's picture for the documents, scaled down and reduced to 64 colours
readme-picture: $(REPORTS)/route.png
	convert $(REPORTS)/route.png -resize 900x -colors 64 +dither \
	  doc/images/layout$(if $(filter-out base,$(REVISION)),_$(REVISION)).png

# Whole sign-off of the revisions that go to new masks: release 1.1's two layouts to GDS (the final drop's starts
# from the base's final database) and a check that they equal their released form, then the low-power layouts from
# the base's outline, their whole sign-offs side by side, and the project's own checks of each. Each revision is
# signed off even when the other's run fails. Each run writes its figures to runs/signoff.csv, which a release run
# then compares with. signoff-release-1-1 signs off release 1.1's pair.
SIGNOFF_PAIRS := lp:quinag_pic_lp,edch_lp:quinag_pic_edch_lp
RELEASED_LAYOUTS := runs/release_1_2_layouts.sha256
RELEASED_CHECKED := build/flow/6_final.def build/edch/flow/6_final.def

.PHONY: signoff-release-1-1 released-layouts signoff-pairs
signoff:
	$(MAKE) --no-print-directory REVISION=base layout
	$(MAKE) --no-print-directory REVISION=edch layout
	$(MAKE) --no-print-directory REVISION=lp layout
	$(MAKE) --no-print-directory REVISION=edch_lp layout
	status=0; $(MAKE) --no-print-directory released-layouts || status=1; \
	  $(MAKE) --no-print-directory signoff-pairs PAIRS='$(SIGNOFF_PAIRS)' || status=1; \
	  for revision in lp edch_lp; do \
	    $(MAKE) --no-print-directory REVISION=$$revision own-checks || status=1; done; \
	  exit $$status

# Release 1.1's final DEFs, as release 1.2's record of them lists them
released-layouts:
	grep -F $(foreach def,$(RELEASED_CHECKED),-e '  $(def)') $(RELEASED_LAYOUTS) > build/released_layouts.sha256
	test $$(wc -l < build/released_layouts.sha256) -eq $(words $(RELEASED_CHECKED))
	sha256sum --check --strict build/released_layouts.sha256

signoff-release-1-1:
	$(MAKE) --no-print-directory REVISION=base layout
	$(MAKE) --no-print-directory REVISION=edch layout
	status=0; $(MAKE) --no-print-directory signoff-pairs PAIRS='base:quinag_pic,edch:quinag_pic_edch' || status=1; \
	  for revision in base edch; do $(MAKE) --no-print-directory REVISION=$$revision own-checks || status=1; done; \
	  exit $$status

signoff-pairs:
	@mkdir -p build/signoff
	status=0; \
	  for pair in $(PAIRS); do \
	    first=$${pair%,*}; second=$${pair#*,}; \
	    signoff run signoff/$${first#*:}.toml -j 8 --record > build/signoff/$${first%:*}.log 2>&1 & started=$$!; \
	    signoff run signoff/$${second#*:}.toml -j 8 --record > build/signoff/$${second%:*}.log 2>&1 || status=1; \
	    wait $$started || status=1; \
	    cat build/signoff/$${first%:*}.log build/signoff/$${second%:*}.log; \
	  done; \
	  exit $$status

OWN_CHECKS := check-floorplan check-floorplan-final check-floorplan-scan-fails check-floorplan-port-fails fourstate \
  scanshift scanshift-fails power-sources $(if $(filter edch lp edch_lp,$(REVISION)),compare-frozen compare-frozen-fails) \
  $(if $(LOW_POWER),lockstep lockstep-fails mends-fails data-buffers tree-sizes reset-slews)

.PHONY: signoff-revision own-checks power-sources compare-frozen compare-frozen-fails
signoff-revision: layout
	signoff run $(SIGNOFF_CONFIG) -j 8 --record; status=$$?; $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

# A low-power target that is missed stands in signoff/pending under REVISION-CHECK (no colon) with its best figure
# and cause. Its check then counts as open, and one that passes while listed fails as stale.
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  listed=no; grep -q "^$(REVISION)-$$check[[:space:]]" signoff/pending 2> /dev/null && listed=yes; \
	  if $(MAKE) --no-print-directory $$check; then \
	    if [ $$listed = yes ]; then echo "==== $$check passed but stands in signoff/pending"; status=1; fi; \
	  elif [ $$listed = yes ]; then echo "==== $$check open, as signoff/pending lists"; \
	  else status=1; fi; \
	done; exit $$status

# The sign-off's feed points must be the crossings of the chip's grid with this layout's straps.
power-sources: $(FLOW_DIR)/6_final.def
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def --check $(SIGNOFF_CONFIG)

# Macro places and supply wiring against the base's final DEF, and a copy of that DEF with one macro
# moved by a site, which the comparison must reject.
BASE_FINAL_DEF := build/flow/6_final.def
MOVED_MACRO := u_accumulator.g_bank\[0\].u_bank_sram.u_macro

compare-frozen: $(FLOW_DIR)/6_final.def $(BASE_FINAL_DEF)
	python3 scripts/compare_frozen.py $(BASE_FINAL_DEF) $(FLOW_DIR)/6_final.def

compare-frozen-fails: $(BASE_FINAL_DEF)
	@mkdir -p $(CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- " + re.escape(sys.argv[2]) + r" \S+ \+ FIXED \( )(\d+)", \
	    lambda m: m[1] + str(int(m[2]) + 480), text, count=1); \
	  sys.exit("no macro moved") if moved == text else open(sys.argv[3], "w").write(moved)' \
	  $(BASE_FINAL_DEF) '$(MOVED_MACRO)' $(CHECK_DIR)/moved_macro.def
	@if python3 scripts/compare_frozen.py $(BASE_FINAL_DEF) $(CHECK_DIR)/moved_macro.def \
	  > $(CHECK_DIR)/moved_macro.log 2>&1; then \
	  echo "the frozen comparison passed a DEF with a moved macro"; exit 1; fi
	@grep -q 'FAIL macro .*u_bank_sram.u_macro .* is at' $(CHECK_DIR)/moved_macro.log \
	  || { cat $(CHECK_DIR)/moved_macro.log; echo "the frozen comparison failed for another reason"; exit 1; }
	@echo "the frozen comparison rejected the moved macro, as it must"

bench: sources
	signoff run $(SIGNOFF_CONFIG) --only design,bench

# The bench's runs again with the unit checks bound into the design. They watch clock gates, ring read returns
# and slot timing, which the ports do not show. The low-power revisions bind tb/lp_checks.sv too, which checks
# that each of their new clock gates pulses in exactly the cycles where its registers load. The sign-off bench may not reach inside the design, and the
# mutation check simulates a flattened copy that these binds cannot find, so they run here.
bench-checks: sources
ifdef LOW_POWER
	@mkdir -p $(BUILD)/bench_checks
	@printf '`include "%s"\n' $(abspath $(BENCH_DIR)/quinag_pic_checks.sv $(BENCH_DIR)/lp_checks.sv) \
	  > $(BUILD)/bench_checks/checks.sv
	PINNED='$(PINNED)' tools/bench_checks.sh $(DESIGN) $(BUILD)/bench_checks/checks.sv $(BUILD)/bench_checks \
	  $(FOURSTATE_MODELS)
else
	$(call bench_checks,$(BUILD)/bench_checks)
endif

# Lockstep comparison with metal revision 1
# Every run of metal revision 1's bench is played into metal revision 1's RTL and into the low-power RTL, and every
# output port must agree in every cycle. The low-power bench's run that adds the cases lp_disable, lp_first_commit
# and lp_axi_cut to metal revision 1's last run is not compared, since those cases check three mends of the
# low-power RTL that metal revision 1 fails; metal revision 1's own run is compared in its place. lockstep-fails plays the runs into a copy of the low-power sources whose passes
# start one cycle late, which must fail with the first differing cycle and port named. A run's trace is kept with
# the hash of its inputs, so lockstep-fails takes metal revision 1's traces from lockstep when nothing has changed.
ifeq ($(REVISION),lp)
LOCKSTEP_REFERENCE := mr1
LOCKSTEP_REFERENCE_DESIGN := eco/mr1/design.json
else ifeq ($(REVISION),edch_lp)
LOCKSTEP_REFERENCE := edch_mr1
LOCKSTEP_REFERENCE_DESIGN := eco/mr1/design_edch.json
endif
LOCKSTEP_DIR ?= $(BUILD)/lockstep
LOCKSTEP_JOBS ?= 3
LOCKSTEP_TIMEOUT_S ?= 300
LOCKSTEP_LATE := tests/lockstep/late_pass.patch
LOCKSTEP = python3 scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE)=$(LOCKSTEP_REFERENCE_DESIGN) \
  --candidate $(REVISION)=$(DESIGN) --trace-module tb/lockstep_trace.sv --simulate tools/lockstep_sim.sh \
  --models $(FOURSTATE_MODELS) --jobs $(LOCKSTEP_JOBS) --timeout $(LOCKSTEP_TIMEOUT_S) --work $(LOCKSTEP_DIR) \
  --candidate-only $(LOCKSTEP_CANDIDATE_ONLY)
LOCKSTEP_CANDIDATE_ONLY := $(if $(filter edch_lp,$(REVISION)),+test=mr1_drain+mr1_cancel+mr1_resets+lp_disable+lp_first_commit+lp_axi_cut,+test=mr1_lp)

.PHONY: lockstep lockstep-fails lockstep-reference

lockstep-reference:
	@$(if $(LOCKSTEP_REFERENCE),true,echo "lockstep runs with REVISION=lp or REVISION=edch_lp"; exit 1)
	$(MAKE) --no-print-directory REVISION=$(LOCKSTEP_REFERENCE) sources

lockstep: sources lockstep-reference
	$(PINNED) $(LOCKSTEP)

# The low-power cases fail on the low-power RTL without eco/lp/rtl_mends.patch, each at its own fault: a copy of the
# sources with the patch taken out plays the three cases, and every run must end in BENCH FAIL.
MENDS_CASES := lp_disable lp_first_commit lp_axi_cut
MENDS_DIR := $(BUILD)/mends_fails

.PHONY: mends-fails
mends-fails: sources
	@$(if $(LOW_POWER),true,echo "mends-fails runs with REVISION=lp or REVISION=edch_lp"; exit 1)
	rm -rf $(MENDS_DIR) && mkdir -p $(MENDS_DIR)/src && cp -r $(SOURCE_COPY)/rtl $(SOURCE_COPY)/tb $(MENDS_DIR)/src/
	patch -R -d $(MENDS_DIR)/src -p1 -s --no-backup-if-mismatch < eco/lp/rtl_mends.patch
	python3 scripts/design_copy.py $(DESIGN) $(SOURCE_COPY) $(MENDS_DIR)/src $(MENDS_CASES) > $(MENDS_DIR)/design.json
	: > $(MENDS_DIR)/no_checks.sv
	@PINNED='$(PINNED)' tools/bench_checks.sh $(MENDS_DIR)/design.json $(MENDS_DIR)/no_checks.sv $(MENDS_DIR)/runs \
	  $(FOURSTATE_MODELS) > $(MENDS_DIR)/runs.log 2>&1; cat $(MENDS_DIR)/runs.log | grep -v '^ '
	@for case in $(MENDS_CASES); do \
	  grep -q "^BENCH FAIL" $(MENDS_DIR)/runs/test=$$case.log \
	    || { echo "$$case did not fail on the RTL without the mends"; exit 1; }; \
	  grep -m 1 "^BENCH ERROR" $(MENDS_DIR)/runs/test=$$case.log; done
	@echo "each low-power case failed on the RTL without the mends, as it must"

lockstep-fails: sources lockstep-reference
	@mkdir -p $(LOCKSTEP_DIR)
	@if $(PINNED) $(LOCKSTEP) --patch $(LOCKSTEP_LATE) --patch-root $(SOURCE_COPY) --stop-at-difference \
	  > $(LOCKSTEP_DIR)/late_pass.log 2>&1; then \
	  echo "the lockstep comparison passed a copy whose passes start a cycle late"; exit 1; fi
	@grep -q 'FAILED, differs at cycle' $(LOCKSTEP_DIR)/late_pass.log \
	  && ! grep 'FAILED' $(LOCKSTEP_DIR)/late_pass.log | grep -v -q 'differs at cycle' \
	  || { tail -20 $(LOCKSTEP_DIR)/late_pass.log; echo "the lockstep comparison failed for another reason"; exit 1; }
	@grep 'FAILED, differs at cycle' $(LOCKSTEP_DIR)/late_pass.log
	@echo "the lockstep comparison found the passes a cycle late, as it must"

# Power and added cells of a routed layout, and its reset nets
# make breakdown reads the final layout and its sign-off's outputs and builds neither.
BREAKDOWN_DIR ?= $(REPORTS)/breakdown
BREAKDOWN_SIGNOFF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
BREAKDOWN_SPEF ?= $(wildcard $(BREAKDOWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef)
BREAKDOWN_PLACED := $(FLOW_DIR)
BREAKDOWN_STAGES := $(foreach stage,2_1_global_place 2_2_scan_stitch 3_detail_place 4_1_cts 4_2_cts_repair \
  5_1_global_route 5_3_fill 6_1_hold 6_final,$(BREAKDOWN_PLACED)/$(stage).def)
BREAKDOWN_INPUTS := $(BREAKDOWN_PLACED)/1_3_grid.def $(BREAKDOWN_STAGES) $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.odb \
  $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_SIGNOFF)/power/instances.tsv

.PHONY: breakdown
breakdown: FLOW_ENV += RESET_SLEW_FILE='$(BREAKDOWN_DIR)/reset_slew.tsv' RESET_SPEF='$(BREAKDOWN_SPEF)'
breakdown:
	@for file in $(BREAKDOWN_INPUTS); do test -f $$file \
	  || { echo "breakdown: no $$file; build the layout and run its sign-off first"; exit 1; }; done
	@mkdir -p $(BREAKDOWN_DIR)
	$(PINNED) python3 scripts/added_cells.py $(FLOW_DIR)/6_final.def --before $(BREAKDOWN_PLACED)/1_3_grid.def \
	  $(foreach def,$(BREAKDOWN_STAGES),--stage $(def)) --title $(REVISION) \
	  --cells $(BREAKDOWN_DIR)/added_cells.tsv > $(BREAKDOWN_DIR)/added_cells.txt
	$(PINNED) python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --def $(FLOW_DIR)/6_final.def \
	  --added $(BREAKDOWN_DIR)/added_cells.tsv --title $(REVISION) > $(BREAKDOWN_DIR)/power.txt
	$(call layout,flow/reset_report.tcl,$(BREAKDOWN_DIR)/reset_report.log)
	$(PINNED) python3 scripts/reset_nets.py $(FLOW_DIR)/6_final.def $(BREAKDOWN_DIR)/reset_slew.tsv \
	  --title $(REVISION) > $(BREAKDOWN_DIR)/reset_nets.txt
	@cat $(BREAKDOWN_DIR)/added_cells.txt $(BREAKDOWN_DIR)/power.txt $(BREAKDOWN_DIR)/reset_nets.txt

# Targets of the low-power layouts, from the final layout: buffers and inverters that layout added on data nets at
# most half of release 1.1's count for the same revision (runs/r29_power_breakdown.rst), the scan-enable and reset
# trees within 25% of the fewest buffers that the fanout limit of 8 allows, and every reset pin's slew at the slow
# corner at most 0.3 ns with no string of single buffers. The slews read the sign-off's parasitics where its run
# has written them, and the layout's own extraction otherwise.
DATA_BUFFERS_MAX_base := 2229
DATA_BUFFERS_MAX_edch := 2312
TARGET_DIR := $(REPORTS)/targets
ADDED_CELLS = python3 scripts/added_cells.py $(FLOW_DIR)/6_final.def --before $(FLOW_DIR)/1_3_grid.def \
  --title $(REVISION) --cells $(TARGET_DIR)/added_cells.tsv

.PHONY: data-buffers tree-sizes reset-slews
data-buffers tree-sizes: $(FLOW_DIR)/6_final.def
	@mkdir -p $(TARGET_DIR)
	$(ADDED_CELLS) $(if $(filter data-buffers,$@),--max-data-buffers $(DATA_BUFFERS_MAX_$(LOW_POWER)),\
	  --max-tree-ratio 1.25) > $(TARGET_DIR)/$@.txt; status=$$?; sed -n '1,22p;/^# Buffer trees/,/^$$/p;/^FAIL/p' \
	  $(TARGET_DIR)/$@.txt; exit $$status

reset-slews: FLOW_ENV += RESET_SLEW_FILE='$(TARGET_DIR)/reset_slew.tsv' RESET_SPEF='$(BREAKDOWN_SPEF)'
reset-slews: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(TARGET_DIR)
	$(call layout,flow/reset_report.tcl,$(TARGET_DIR)/reset_report.log)
	python3 scripts/reset_nets.py $(FLOW_DIR)/6_final.def $(TARGET_DIR)/reset_slew.tsv --title $(REVISION) --check \
	  > $(TARGET_DIR)/reset_nets.txt; status=$$?; cat $(TARGET_DIR)/reset_nets.txt; exit $$status

$(PLACED_DEF): $(FLOW_DIR)/2_2_scan_stitch.odb

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --revision $(FLOORPLAN_REVISION) --settings flow/settings.tcl \
	  --port-cells $(REPORTS)/port_registers.txt $(PLACED_DEF)

# A small DEF with a sample pin on the east edge must be rejected with the pin named.
check-floorplan-fails:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_floorplan.py --only pins --pending /dev/null \
	  tests/cases/floorplan/rx_pin_on_east_edge.def > $(CHECK_DIR)/rx_pin_on_east_edge.log 2>&1; then \
	  echo "the floorplan check passed a DEF with a misplaced pin"; exit 1; fi
	@grep -q 'rx_valid is on the east edge, not the west' $(CHECK_DIR)/rx_pin_on_east_edge.log \
	  || { cat $(CHECK_DIR)/rx_pin_on_east_edge.log; echo "the floorplan check failed for another reason"; exit 1; }
	@echo "the floorplan check rejected the misplaced pin, as it must"

# The final DEF of each revision at sign-off. Utilization is left out because it holds the placed netlist, and
# every chain must follow the stitching table through the buffers and inverter pairs that repair added.
.PHONY: check-floorplan-final check-floorplan-scan-fails check-floorplan-port-fails
# A low-power layout takes the targets of the revision whose function it carries.
FLOORPLAN_REVISION := $(or $(LOW_POWER),$(REVISION))
PORT_TABLE := $(FLOW_DIR)/reports/port_registers.txt

check-floorplan-final: $(FLOW_DIR)/6_final.def
	python3 scripts/check_floorplan.py --routed --revision $(FLOORPLAN_REVISION) --settings flow/settings.tcl \
	  --chains $(REPORTS)/scan_chains.tsv --port-cells $(PORT_TABLE) $(FLOW_DIR)/6_final.def

# A copy of the final DEF with rx_valid's register moved 400 um into the block must be rejected.
MOVED_PORT := rx_valid

check-floorplan-port-fails: $(FLOW_DIR)/6_final.def
	@mkdir -p $(CHECK_DIR)
	python3 -c 'import re, sys; port, table, text = sys.argv[1], open(sys.argv[2]).read(), open(sys.argv[3]).read(); \
	  register = [line.split()[1] for line in table.splitlines() if line.split()[0] == port and "dfr" in line.split()[2]][0]; \
	  moved = re.sub(r"(- " + re.escape(register) + r" \S+ .*?\+ PLACED \( )(\d+)", \
	    lambda m: m[1] + str(int(m[2]) + 400000), text, count=1, flags=re.S); \
	  sys.exit("no register moved") if moved == text else open(sys.argv[4], "w").write(moved)' \
	  $(MOVED_PORT) $(PORT_TABLE) $(FLOW_DIR)/6_final.def $(CHECK_DIR)/moved_port_register.def
	@if python3 scripts/check_floorplan.py --routed --only port_registers --pending /dev/null \
	  --port-cells $(PORT_TABLE) $(CHECK_DIR)/moved_port_register.def \
	  > $(CHECK_DIR)/moved_port_register.log 2>&1; then \
	  echo "the floorplan check passed a DEF with the $(MOVED_PORT) register moved away"; exit 1; fi
	@grep -q 'of $(MOVED_PORT) is .* um from the pin, over' $(CHECK_DIR)/moved_port_register.log \
	  || { cat $(CHECK_DIR)/moved_port_register.log; echo "the floorplan check failed for another reason"; exit 1; }
	@grep 'of $(MOVED_PORT) is' $(CHECK_DIR)/moved_port_register.log
	@echo "the floorplan check rejected the moved $(MOVED_PORT) register, as it must"

# Two copies of the final DEF with one chain broken, which the scan rule must reject with the chain and its
# flops named. In the first a flop's scan input moves onto the net of the flop before it, so the chain forks
# there, and in the second a buffer that drives a scan input becomes an inverter.
FLOORPLAN_BROKEN_CHAIN := 5

check-floorplan-scan-fails: $(FLOW_DIR)/6_final.def
	@mkdir -p $(CHECK_DIR)
	@for mode in skip invert; do \
	  python3 scripts/break_def_chain.py --chain $(FLOORPLAN_BROKEN_CHAIN) --mode $$mode $(FLOW_DIR)/6_final.def \
	    $(REPORTS)/scan_chains.tsv $(CHECK_DIR)/scan_$$mode.def > $(CHECK_DIR)/scan_$$mode.expected || exit 1; \
	  if python3 scripts/check_floorplan.py --routed --only scan --pending /dev/null $(CHECK_DIR)/scan_$$mode.def \
	    > $(CHECK_DIR)/scan_$$mode.log 2>&1; then \
	    echo "the floorplan check passed a DEF with chain $(FLOORPLAN_BROKEN_CHAIN) broken ($$mode)"; exit 1; fi; \
	  grep -q -F -f $(CHECK_DIR)/scan_$$mode.expected $(CHECK_DIR)/scan_$$mode.log \
	    || { cat $(CHECK_DIR)/scan_$$mode.log; echo "the floorplan check failed for another reason ($$mode)"; exit 1; }; \
	  echo "the floorplan check rejected chain $(FLOORPLAN_BROKEN_CHAIN) ($$mode), as it must"; \
	done

# Scan shift through every chain of a layout netlist, and the same bench on a copy in which two flops of
# one chain have their scan inputs swapped, which it must fail with that chain's new length.
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.tsv
SCAN_DIR ?= $(BUILD)/scanshift
SCAN_BROKEN_CHAIN := 3

.PHONY: scanshift scanshift-fails scanshift-placed scanshift-fails-placed

scanshift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/pass) \
	  || { grep -v '^ *$$' $(SCAN_DIR)/pass/scan_shift.log | tail -20; exit 1; }
	@grep '^scanshift:' $(SCAN_DIR)/pass/scan_shift.log

scanshift-fails: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)/broken
	python3 scripts/break_scan_chain.py --chain $(SCAN_BROKEN_CHAIN) $(SCAN_NETLIST) $(SCAN_CHAINS) \
	  $(SCAN_DIR)/broken/$(TOP).v > $(SCAN_DIR)/broken/expected.txt
	@if $(call scan_shift,$(SCAN_DIR)/broken/$(TOP).v,$(SCAN_CHAINS),$(SCAN_DIR)/broken); then \
	  echo "the scan shift bench passed a netlist with a broken chain"; exit 1; fi
	@grep -q -F -f $(SCAN_DIR)/broken/expected.txt $(SCAN_DIR)/broken/scan_shift.log \
	  && grep -q '^scanshift: [0-9]* passed, 1 failed' $(SCAN_DIR)/broken/scan_shift.log \
	  || { grep -v '^ *$$' $(SCAN_DIR)/broken/scan_shift.log | tail -20; \
	    echo "the scan shift bench failed for another reason"; exit 1; }
	@echo "the scan shift bench found chain $(SCAN_BROKEN_CHAIN) broken, as it must"

# CI runs both on the netlist of global placement, which has the same chains without the repair buffers.
scanshift-placed scanshift-fails-placed:
	@$(MAKE) --no-print-directory $(@:-placed=) SCAN_NETLIST=$(FLOW_DIR)/2_2_scan_stitch.v SCAN_DIR=$(SCAN_DIR)/placed

# The free spare cell of each kind nearest to a cell of the final layout, as a metal-only change finds it
SPARE_NEAR ?= u_output_streamer.cln_valid$$_DFF_PP0_

.PHONY: spare-query
spare-query: $(FLOW_DIR)/6_final.odb
	$(call layout,flow/spare_query.tcl,$(FLOW_DIR)/logs/spare_query.log)
	@grep -A12 '^spares nearest' $(FLOW_DIR)/logs/spare_query.log
spare-query: private FLOW_ENV += SPARE_NEAR='$(SPARE_NEAR)'

# ----------------------------------------------------------------------------------------------------------
# Views for the chip
# ----------------------------------------------------------------------------------------------------------

# For each revision, from its final database: GDS, LEF abstract, netlist with scan, parasitics and Liberty at each
# corner, the SDC of each mode, and the pin order. Each Liberty view is written in a session of its own and checked
# against the routed block at its corner. Then the two revisions' pin orders must be equal.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
VIEW_LIBS_typ := $(CELL_LIB_TYP) $(SRAM_LIBS_TYP)
VIEW_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIBS_FAST)
VIEW_SDC := constraints/views.sdc
FLOW_ENV += VIEW_DIR='$(VIEW_DIR)' VIEW_REVISION='$(REVISION)' VIEW_CORNERS='$(VIEW_CORNERS)' VIEW_SDC='$(VIEW_SDC)'

.PHONY: views views-revision views-check-fails pin-order-compare pin-order-fails abstract-check-fails

views:
	$(MAKE) --no-print-directory REVISION=base views-revision
	$(MAKE) --no-print-directory REVISION=edch views-revision
	$(MAKE) --no-print-directory REVISION=lp views-revision views-pin-compare
	$(MAKE) --no-print-directory REVISION=edch_lp views-revision views-pin-compare
	$(MAKE) --no-print-directory pin-order-compare pin-order-fails views-check-fails abstract-check-fails

views-revision: $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).pins.tsv \
  $(VIEW_DIR)/check/abstract.txt $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/check/compare_$(corner).txt)
	@ls -l $(VIEW_DIR) | grep -v '^total'

$(eval $(call stamp,views,$(FLOW_DIR)/6_final.odb $(KIT_VIEWS) flow/settings.tcl $(LAYOUT_PROCS) flow/views_abstract.tcl,))

$(VIEW_DIR)/work/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef) &: \
  $(STAMPS)/views.sha
	$(call layout,flow/views_abstract.tcl,$(VIEW_DIR)/logs/abstract.log)

# The abstract and the views GDS are moved into the die's frame, with the origin at the die's lower-left corner,
# since the DEF's die starts above the origin and readers differ on LEF ORIGIN and FOREIGN offsets.
$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/work/$(TOP).lef $(FLOW_DIR)/6_final.def scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< $@ --def $(FLOW_DIR)/6_final.def

$(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/check/gds_pins.tsv &: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.def \
  flow/views_gds.py
	@mkdir -p $(VIEW_DIR)/check $(VIEW_DIR)/logs
	$(PINNED) $(GDS_TOOL) -b -r flow/views_gds.py -rd def_file=$(FLOW_DIR)/6_final.def \
	  -rd gds_in=$(FLOW_DIR)/6_final.gds -rd gds_out=$(VIEW_DIR)/$(TOP).gds \
	  -rd pins_file=$(VIEW_DIR)/check/gds_pins.tsv -rd layer_map=$(LAYER_MAP) -rd top=$(TOP) \
	  > $(VIEW_DIR)/logs/gds.log 2>&1 || { tail -20 $(VIEW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(VIEW_DIR)/logs/gds.log

$(VIEW_DIR)/check/abstract.txt: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/check/gds_pins.tsv $(FLOW_DIR)/6_final.def \
  scripts/compare_abstract.py
	python3 scripts/compare_abstract.py $(VIEW_DIR)/$(TOP).lef $(FLOW_DIR)/6_final.def \
	  --gds-pins $(VIEW_DIR)/check/gds_pins.tsv > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && tail -1 $@

$(VIEW_DIR)/$(TOP).pins.tsv: $(FLOW_DIR)/6_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< -o $@

define view_mode_rule
$(VIEW_DIR)/$(TOP)_$(1).sdc: $(FLOW_DIR)/6_final.odb constraints/$(1).sdc flow/views_sdc.tcl
	$$(call layout,flow/views_sdc.tcl,$(VIEW_DIR)/logs/sdc_$(1).log)
$(VIEW_DIR)/$(TOP)_$(1).sdc: private FLOW_ENV += VIEW_MODE=$(1) VIEW_SDC=constraints/$(1).sdc
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rule,$(mode))))

$(VIEW_DIR)/check/wrapper.v: $(VIEW_DIR)/$(TOP).v scripts/view_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/view_wrapper.py $< --top $(TOP) -o $@

define view_corner_rule
$(VIEW_DIR)/$(TOP)_$(1).lib: $(VIEW_DIR)/$(TOP)_$(1).spef $(VIEW_SDC) flow/views_timing.tcl flow/clock_arrival.tcl
	$$(call layout,flow/views_timing.tcl,$(VIEW_DIR)/logs/timing_$(1).log)
$(VIEW_DIR)/$(TOP)_$(1).lib: private FLOW_ENV += VIEW_CORNER=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))'

$(VIEW_DIR)/check/block_$(1).tsv: $(VIEW_DIR)/$(TOP)_$(1).spef $(VIEW_SDC) flow/views_check.tcl
	@mkdir -p $$(@D)
	$$(call layout,flow/views_check.tcl,$(VIEW_DIR)/logs/check_block_$(1).log)
$(VIEW_DIR)/check/block_$(1).tsv: private FLOW_ENV += VIEW_CORNER=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))' \
  VIEW_CHECK_SIDE=block

$(VIEW_DIR)/check/model_$(1).tsv: $(VIEW_DIR)/$(TOP)_$(1).lib $(VIEW_DIR)/check/wrapper.v $(VIEW_SDC) flow/views_check.tcl
	@mkdir -p $$(@D)
	$$(call layout,flow/views_check.tcl,$(VIEW_DIR)/logs/check_model_$(1).log)
$(VIEW_DIR)/check/model_$(1).tsv: private FLOW_ENV += VIEW_CORNER=$(1) VIEW_LIBS='$(VIEW_LIBS_$(1))' \
  VIEW_CHECK_SIDE=model VIEW_WRAPPER=$(VIEW_DIR)/check/wrapper.v

$(VIEW_DIR)/check/compare_$(1).txt: $(VIEW_DIR)/check/block_$(1).tsv $(VIEW_DIR)/check/model_$(1).tsv \
  scripts/compare_views.py
	python3 scripts/compare_views.py $(VIEW_DIR)/check/block_$(1).tsv $(VIEW_DIR)/check/model_$(1).tsv > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@ && tail -1 $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rule,$(corner))))

# The slow corner's view against the block timed at the fast corner must fail.
views-check-fails: $(VIEW_DIR)/check/block_fast.tsv $(VIEW_DIR)/check/model_slow.tsv
	@if python3 scripts/compare_views.py $^ > $(VIEW_DIR)/check/wrong_corner.txt; then \
	  echo "the view check passed the slow view against the fast block"; exit 1; fi
	@grep -q '^FAIL .*clock_to_output_max' $(VIEW_DIR)/check/wrong_corner.txt \
	  || { tail -5 $(VIEW_DIR)/check/wrong_corner.txt; echo "the view check failed for another reason"; exit 1; }
	@echo "the view check rejected the slow view against the fast block, as it must"

# A copy of the abstract with every shape moved up by one Metal3 track (0.42 um) must be rejected.
abstract-check-fails: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/check/gds_pins.tsv $(FLOW_DIR)/6_final.def \
  scripts/compare_abstract.py
	@mkdir -p $(CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", \
	    lambda m: f"RECT {m[1]} {float(m[2]) + 0.42:.3f} {m[3]} {float(m[4]) + 0.42:.3f} ;", text); \
	  sys.exit("no shape moved") if moved == text else open(sys.argv[2], "w").write(moved)' \
	  $(VIEW_DIR)/$(TOP).lef $(CHECK_DIR)/moved_abstract.lef
	@if python3 scripts/compare_abstract.py $(CHECK_DIR)/moved_abstract.lef $(FLOW_DIR)/6_final.def \
	  --gds-pins $(VIEW_DIR)/check/gds_pins.tsv > $(CHECK_DIR)/moved_abstract.log 2>&1; then \
	  echo "the abstract check passed an abstract moved by one track"; exit 1; fi
	@grep -q '^FAIL pin rx_valid: ' $(CHECK_DIR)/moved_abstract.log \
	  || { tail -5 $(CHECK_DIR)/moved_abstract.log; echo "the abstract check failed for another reason"; exit 1; }
	@grep -E '^FAIL (pin rx_valid|outside)' $(CHECK_DIR)/moved_abstract.log
	@echo "the abstract check rejected the abstract moved by one track, as it must"

# Both revisions must offer the chip the same pins; a copy of the base's DEF with one pin moved by two tracks
# must be rejected.
BASE_PINS := build/views/$(TOP).pins.tsv
EDCH_PINS := build/edch/views/$(TOP).pins.tsv
MOVED_PIN := cln_i[0]

pin-order-compare: $(BASE_PINS) $(EDCH_PINS) scripts/compare_pin_order.py
	python3 scripts/compare_pin_order.py $(BASE_PINS) $(EDCH_PINS)

# A low-power layout offers the chip the base's pins, in the same places and order. Its abstract's obstructions and
# the pins' antenna figures are its own.
.PHONY: views-pin-compare
views-pin-compare: $(VIEW_DIR)/$(TOP).pins.tsv $(BASE_PINS) scripts/compare_pin_order.py
	python3 scripts/compare_pin_order.py $(BASE_PINS) $(VIEW_DIR)/$(TOP).pins.tsv

pin-order-fails: $(BASE_FINAL_DEF) scripts/pin_order.py scripts/compare_pin_order.py
	@mkdir -p $(CHECK_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  moved = re.sub(r"(- " + re.escape(sys.argv[2]) + r" .*?\+ PLACED \( \d+ )(\d+)", \
	    lambda m: m[1] + str(int(m[2]) + 1680), text, count=1, flags=re.S); \
	  sys.exit("no pin moved") if moved == text else open(sys.argv[3], "w").write(moved)' \
	  $(BASE_FINAL_DEF) '$(MOVED_PIN)' $(CHECK_DIR)/moved_pin.def
	python3 scripts/pin_order.py $(CHECK_DIR)/moved_pin.def -o $(CHECK_DIR)/moved_pin.pins.tsv
	@if python3 scripts/compare_pin_order.py $(BASE_PINS) $(CHECK_DIR)/moved_pin.pins.tsv \
	  > $(CHECK_DIR)/moved_pin.log 2>&1; then \
	  echo "the pin order comparison passed a moved pin"; exit 1; fi
	@grep -qF 'FAIL $(MOVED_PIN) differs' $(CHECK_DIR)/moved_pin.log \
	  || { cat $(CHECK_DIR)/moved_pin.log; echo "the pin order comparison failed for another reason"; exit 1; }
	@echo "the pin order comparison rejected the moved pin, as it must"
