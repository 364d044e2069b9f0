# Layout flow: synthesis to GDS

include tools/flow.mk

FLOW_DIR := $(BUILD)/tsu
FLOW_THREADS ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/tsu_func.sdc
LAYOUT_SDC := constraints/tsu_layout.sdc constraints/tsu_func.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/router.tcl $(LAYOUT_SDC)
export FLOW_THREADS
export RESULTS_DIR := $(FLOW_DIR)
export REPORTS_DIR := $(FLOW_DIR)/reports

.PHONY: layout-image check-floorplan check-floorplan-final check-floorplan-b0 flow-force
layout-image: $(FLOW_DIR)/place/tsu.png

# A stage runs again only when the content of its inputs changes. Each stamp holds the hashes of its stage's
# inputs and is rewritten only when they differ, so a touched but unchanged file redoes nothing.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-force,$^) > $@.new
	@echo '$(1)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Run a stage with its log beside its results
define run_logged
	@mkdir -p $(@D)
	bash -o pipefail -c '$(1) 2>&1 | tee $(@D)/$(2).log'
endef

# Stages of one revision: target prefix, build folder, RTL files, synthesis environment, settings overlay, stage
# that the fill starts from (route, or eco where the revision pads hold after routing), and the synthesis SDC where
# it is not SYNTH_SDC
define flow_revision
.PHONY: $(1)synth $(1)floorplan $(1)place $(1)cts $(1)route $(1)finish
$(1)synth: $(2)/synth/tsu.v
$(1)floorplan: $(2)/floorplan/tsu.odb
$(1)place: $(2)/place/tsu.odb
$(1)cts: $(2)/cts/tsu.odb
$(1)route: $(2)/route/tsu.odb
$(1)finish: $(2)/final/tsu.gds

# Synthesis
$(2)/synth/inputs.sha256: $(3) $(or $(7),$(SYNTH_SDC)) tools/synth.tcl flow-force
	$$(call write_stamp,$(4) $$(SYNTH_CMD) $(3))

$(2)/synth/tsu.v: $(2)/synth/inputs.sha256
	$$(call run_logged,$(4) $$(SYNTH_CMD) units $$(@D) $(or $(7),$(SYNTH_SDC)) $(3),synth_units)
	$$(call run_logged,$(4) $$(SYNTH_CMD) netlist $$(@D) $(or $(7),$(SYNTH_SDC)) $(3),synth)

# Floorplan, scan flops, SRAM row, SRAM clock gates, taps, pins and power grid
$(2)/floorplan/inputs.sha256: $(2)/synth/tsu.v $(FLOW_COMMON) $(5) flow/floorplan.tcl \
		flow/scan_replace.tcl flow/macros.tcl flow/sram_gates.tcl flow/pins.tcl flow/pdn.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/floorplan/tsu.odb: $(2)/floorplan/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/floorplan.tcl,floorplan)

# Placement, scan chains and spare islands
$(2)/place/inputs.sha256: $(2)/floorplan/tsu.odb $(FLOW_COMMON) $(5) flow/place.tcl \
		flow/scan_stitch.tcl flow/scan_ends.tcl flow/spares.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/place/tsu.odb: $(2)/place/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/place.tcl,place)

# Clock tree
$(2)/cts/inputs.sha256: $(2)/place/tsu.odb $(FLOW_COMMON) $(5) flow/cts.tcl flow/scan_ends.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/cts/tsu.odb: $(2)/cts/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/cts.tcl,cts)

# Routing
$(2)/route/inputs.sha256: $(2)/cts/tsu.odb $(FLOW_COMMON) $(5) flow/route.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/route/tsu.odb: $(2)/route/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/route.tcl,route)

# Hold ECO on the routed database
$(2)/eco/inputs.sha256: $(2)/route/tsu.odb $(FLOW_COMMON) $(5) flow/eco_hold.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/eco/tsu.odb: $(2)/eco/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/eco_hold.tcl,eco)

# Fill and final database
$(2)/final/inputs.sha256: $(2)/$(6)/tsu.odb $(FLOW_COMMON) $(5) flow/finish.tcl flow-force
	$$(call write_stamp,$$(PNR_CMD) $(5))

$(2)/final/tsu.odb: $(2)/final/inputs.sha256
	$$(call run_logged,$$(call flow_env,$(2),$(5)) $$(PNR_CMD) flow/finish.tcl,finish)

# GDS, merged with the cell layouts, with its header dates fixed so that a rebuild gives the same bytes
# The technology file names its LEF by a path from the DEF's folder, so a copy with full paths goes beside it.
$(2)/final/tsu.gds: $(2)/final/tsu.odb
	sed -e 's#<lef-files>.*</lef-files>#<lef-files>$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef</lef-files><lef-files>$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef</lef-files><lef-files>$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef</lef-files><lef-files>$$(PLATFORM_DIR)/lef/fakeram_256x64.lef</lef-files>#' \
		$$(PLATFORM_DIR)/KLayout/asap7.lyt > $$(@D)/asap7.lyt
	$$(call run_logged,GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tsu -rd in_def=$$(@D)/tsu.def \
		-rd in_files="$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$$(@D)/asap7.lyt -rd layer_map= \
		-r $$(FLOW_HOME)/util/def2stream.py,gds)
	python3 scripts/gds_dates.py $$@ || { rm -f $$@; exit 1; }
endef

# Environment of a layout stage: build folder, settings overlay (the first file of the overlay list)
flow_env = RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports FLOW_SETTINGS=$(firstword $(2))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Revision A0, from which B0 is edited
# Its synthesis builds the modules that hold the multipliers apart, as B0's does (tools/synth.tcl, SYNTH_KEEP)
A0_SYNTH_ENV := SYNTH_KEEP="tsu_lane tsu_bilinear tsu_accumulate"
$(eval $(call flow_revision,,$(FLOW_DIR),$(RTL_FILES),$(A0_SYNTH_ENV),flow/settings_tsu.tcl flow/pins_tsu.txt,route))

# Derivative tsu_l4: B0 RTL at four lanes
L4_DESIGN := design_l4.json
L4_FLOW_DIR := $(BUILD)/tsu_l4
L4_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["files"]))')
L4_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["defines"]))')
L4_SETTINGS := flow/settings_tsu_l4.tcl flow/pins_tsu_l4.txt
$(eval $(call flow_revision,l4-,$(L4_FLOW_DIR),$(L4_RTL_FILES),SYNTH_DEFINES="$(L4_DEFINES)",$(L4_SETTINGS),eco))

# Derivative tsu_l4p: B0 RTL at four lanes with the front end that fills ahead of the walker
L4P_DESIGN := design_l4p.json
L4P_FLOW_DIR := $(BUILD)/tsu_l4p
L4P_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_DESIGN)"))["files"]))')
L4P_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_DESIGN)"))["defines"]))')
L4P_SETTINGS := flow/settings_tsu_l4p.tcl flow/pins_tsu_l4p.txt
$(eval $(call flow_revision,l4p-,$(L4P_FLOW_DIR),$(L4P_RTL_FILES),SYNTH_DEFINES="$(L4P_DEFINES)",$(L4P_SETTINGS),eco))

# Derivative tsu_l4p_lp: tsu_l4p with gated SRAM clocks and gated registers, in tsu_l4p's outline and pins
L4P_LP_DESIGN := design_l4p_lp.json
L4P_LP_FLOW_DIR := $(BUILD)/tsu_l4p_lp
L4P_LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_DESIGN)"))["files"]))')
L4P_LP_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_DESIGN)"))["defines"]))')
L4P_LP_SETTINGS := flow/settings_tsu_l4p_lp.tcl flow/settings_tsu_l4p.tcl flow/pins_tsu_l4p.txt
$(eval $(call flow_revision,l4p-lp-,$(L4P_LP_FLOW_DIR),$(L4P_LP_RTL_FILES),SYNTH_DEFINES="$(L4P_LP_DEFINES)",$(L4P_LP_SETTINGS),eco))

# Speed grade tsu_l4p_lp_hs: tsu_l4p_lp at 1.30 GHz, in tsu_l4p's outline and pins
L4P_LP_HS_DESIGN := design_l4p_lp_hs.json
L4P_LP_HS_FLOW_DIR := $(BUILD)/tsu_l4p_lp_hs
L4P_LP_HS_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_HS_DESIGN)"))["files"]))')
L4P_LP_HS_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_HS_DESIGN)"))["defines"]))')
L4P_LP_HS_SDC := constraints/tsu_hs_func.sdc
L4P_LP_HS_SETTINGS := flow/settings_tsu_l4p_lp_hs.tcl flow/settings_tsu_l4p_lp.tcl flow/settings_tsu_l4p.tcl \
	flow/pins_tsu_l4p.txt constraints/tsu_hs_layout.sdc $(L4P_LP_HS_SDC)
$(eval $(call flow_revision,l4p-lp-hs-,$(L4P_LP_HS_FLOW_DIR),$(L4P_LP_HS_RTL_FILES),SYNTH_DEFINES="$(L4P_LP_HS_DEFINES)",$(L4P_LP_HS_SETTINGS),eco,$(L4P_LP_HS_SDC)))

# Pin table of tsu_l4p, which tsu_l4p_lp takes as it is
.PHONY: l4p-pin-table
l4p-pin-table: $(L4P_FLOW_DIR)/final/tsu.def
	python3 scripts/pin_table.py $< flow/pins_tsu_l4p.txt

# Picture of the placed block
$(FLOW_DIR)/place/tsu.png: $(FLOW_DIR)/place/tsu.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/place/tsu.def LAYOUT_IMAGE=$@ \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Floorplan and scan targets on the placed block, and again on the final one
# Both revisions shift for their longest chain, the clk_axi chain. B0 splices its one used spare flop, the conflict
# flag, into the nearest clk_core chain (chain 7 in the present layout), which stays shorter.
SCAN_SHIFT_CYCLES_A0 := 584
SCAN_SHIFT_CYCLES_B0 := 584
SCAN_SPARES_B0 := {spare_0_flop 7}

check-floorplan: $(FLOW_DIR)/place/tsu.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOW_DIR)/place/tsu.def SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_A0) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-final: $(FLOW_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOW_DIR)/final/tsu.def SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_A0) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-b0: $(FLOW_DIR)/b0/tsu.odb
	FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOW_DIR)/b0/tsu.def SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_B0) \
		SCAN_SPARES="$(SCAN_SPARES_B0)" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The derivative shifts for its longest chain, the clk_axi chain, as A0 does
SCAN_SHIFT_CYCLES_L4 := 584

.PHONY: check-floorplan-l4
check-floorplan-l4: $(L4_FLOW_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(L4_FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(L4_FLOW_DIR)/final/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4) FLOW_SETTINGS=$(firstword $(L4_SETTINGS)) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The derivative tsu_l4p shifts for its longest chain, a clk_core chain of 682 flops
SCAN_SHIFT_CYCLES_L4P := 682

.PHONY: check-floorplan-l4p check-floorplan-l4p-placed
check-floorplan-l4p: $(L4P_FLOW_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(L4P_FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(L4P_FLOW_DIR)/final/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P) FLOW_SETTINGS=$(firstword $(L4P_SETTINGS)) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-l4p-placed: $(L4P_FLOW_DIR)/place/tsu.odb
	FLOORPLAN_DEF=$(L4P_FLOW_DIR)/floorplan/tsu.def PLACED_DEF=$(L4P_FLOW_DIR)/place/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P) FLOW_SETTINGS=$(firstword $(L4P_SETTINGS)) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

flow-force:

# Derivative tsu_l4p_lp_hs_ar: tsu_l4p_lp_hs's RTL in a 10% smaller outline, with tsu_l4p's pins moved with the edges
L4P_LP_HS_AR_DESIGN := design_l4p_lp_hs_ar.json
L4P_LP_HS_AR_FLOW_DIR := $(BUILD)/tsu_l4p_lp_hs_ar
L4P_LP_HS_AR_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_HS_AR_DESIGN)"))["files"]))')
L4P_LP_HS_AR_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4P_LP_HS_AR_DESIGN)"))["defines"]))')
L4P_LP_HS_AR_SDC := constraints/tsu_hs_func.sdc
L4P_LP_HS_AR_SETTINGS := flow/settings_tsu_l4p_lp_hs_ar.tcl flow/settings_tsu_l4p_lp_hs.tcl flow/settings_tsu_l4p_lp.tcl \
	flow/settings_tsu_l4p.tcl flow/pins_tsu_l4p_lp_hs_ar.txt constraints/tsu_hs_layout.sdc $(L4P_LP_HS_AR_SDC)
$(eval $(call flow_revision,l4p-lp-hs-ar-,$(L4P_LP_HS_AR_FLOW_DIR),$(L4P_LP_HS_AR_RTL_FILES),SYNTH_DEFINES="$(L4P_LP_HS_AR_DEFINES)",$(L4P_LP_HS_AR_SETTINGS),eco,$(L4P_LP_HS_AR_SDC)))
