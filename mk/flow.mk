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

.PHONY: synth floorplan place cts route finish layout-image check-floorplan check-floorplan-final check-floorplan-b0 flow-force
synth: $(FLOW_DIR)/synth/tsu.v
floorplan: $(FLOW_DIR)/floorplan/tsu.odb
place: $(FLOW_DIR)/place/tsu.odb
cts: $(FLOW_DIR)/cts/tsu.odb
route: $(FLOW_DIR)/route/tsu.odb
finish: $(FLOW_DIR)/final/tsu.gds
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

# Synthesis
$(FLOW_DIR)/synth/inputs.sha256: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl flow-force
	$(call write_stamp,$(SYNTH_CMD) $(RTL_FILES))

$(FLOW_DIR)/synth/tsu.v: $(FLOW_DIR)/synth/inputs.sha256
	$(call run_logged,$(SYNTH_CMD) units $(@D) $(SYNTH_SDC) $(RTL_FILES),synth_units)
	$(call run_logged,$(SYNTH_CMD) netlist $(@D) $(SYNTH_SDC) $(RTL_FILES),synth)

# Floorplan, scan flops, SRAM row, taps, pins and power grid
$(FLOW_DIR)/floorplan/inputs.sha256: $(FLOW_DIR)/synth/tsu.v $(FLOW_COMMON) flow/floorplan.tcl \
		flow/scan_replace.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow-force
	$(call write_stamp,$(PNR_CMD))

$(FLOW_DIR)/floorplan/tsu.odb: $(FLOW_DIR)/floorplan/inputs.sha256
	$(call run_logged,$(PNR_CMD) flow/floorplan.tcl,floorplan)

# Placement, scan chains and spare islands
$(FLOW_DIR)/place/inputs.sha256: $(FLOW_DIR)/floorplan/tsu.odb $(FLOW_COMMON) flow/place.tcl \
		flow/scan_stitch.tcl flow/spares.tcl flow-force
	$(call write_stamp,$(PNR_CMD))

$(FLOW_DIR)/place/tsu.odb: $(FLOW_DIR)/place/inputs.sha256
	$(call run_logged,$(PNR_CMD) flow/place.tcl,place)

# Clock tree
$(FLOW_DIR)/cts/inputs.sha256: $(FLOW_DIR)/place/tsu.odb $(FLOW_COMMON) flow/cts.tcl flow-force
	$(call write_stamp,$(PNR_CMD))

$(FLOW_DIR)/cts/tsu.odb: $(FLOW_DIR)/cts/inputs.sha256
	$(call run_logged,$(PNR_CMD) flow/cts.tcl,cts)

# Routing
$(FLOW_DIR)/route/inputs.sha256: $(FLOW_DIR)/cts/tsu.odb $(FLOW_COMMON) flow/route.tcl flow-force
	$(call write_stamp,$(PNR_CMD))

$(FLOW_DIR)/route/tsu.odb: $(FLOW_DIR)/route/inputs.sha256
	$(call run_logged,$(PNR_CMD) flow/route.tcl,route)

# Fill and final database
$(FLOW_DIR)/final/inputs.sha256: $(FLOW_DIR)/route/tsu.odb $(FLOW_COMMON) flow/finish.tcl flow-force
	$(call write_stamp,$(PNR_CMD))

$(FLOW_DIR)/final/tsu.odb: $(FLOW_DIR)/final/inputs.sha256
	$(call run_logged,$(PNR_CMD) flow/finish.tcl,finish)

# GDS, merged with the cell layouts
# The technology file names its LEF by a path from the DEF's folder, so a copy with full paths goes beside it.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
$(FLOW_DIR)/final/tsu.gds: $(FLOW_DIR)/final/tsu.odb
	sed -e 's#<lef-files>.*</lef-files>#<lef-files>$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/fakeram_256x64.lef</lef-files>#' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
	$(call run_logged,GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tsu -rd in_def=$(@D)/tsu.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/asap7.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py,gds)

# Picture of the placed block
$(FLOW_DIR)/place/tsu.png: $(FLOW_DIR)/place/tsu.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/place/tsu.def LAYOUT_IMAGE=$@ \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Floorplan and scan targets on the placed block, and again on the final one
# Both revisions shift for their longest chain, the clk_axi chain. B0 splices its one used spare flop, the conflict
# flag, into chain 7, which stays shorter.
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

flow-force:
