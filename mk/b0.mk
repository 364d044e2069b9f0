# Revision B0: metal-only edit of the A0 layout

B0_DIR := $(BUILD)/b0
B0_FLOW := $(BUILD)/tsu/b0
B0_A0 := $(BUILD)/tsu/final
B0_A0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
B0_RTL_FILES := $(addprefix $(B0_DIR)/,$(B0_A0_RTL))
B0_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
B0_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: b0-rtl b0-eco b0-gds b0-xor b0-scan b0-trial b0-force
b0-rtl: $(B0_DIR)/files.f
b0-eco: $(B0_FLOW)/tsu.odb
b0-gds: $(B0_FLOW)/tsu.gds
b0-xor: $(B0_FLOW)/layer_xor.txt
b0-scan: $(B0_FLOW)/scan_shift.txt
b0-force:

# The trial B0 run on the A0 database: edit, GDS, layer XOR, scan shift, equivalence and the B0 testbench runs
b0-trial:
	$(MAKE) --no-print-directory b0-rtl b0-eco b0-gds b0-xor b0-scan b0-equiv bench-b0

# B0 RTL: a patched copy of the A0 RTL
$(B0_DIR)/files.f: $(B0_A0_RTL) eco/b0.patch design.json mk/b0.mk
	@rm -rf $(B0_DIR)/rtl; mkdir -p $(B0_DIR)/rtl
	cp $(B0_A0_RTL) $(B0_DIR)/rtl/
	patch --dry-run --batch --fuzz=0 -p1 -d $(B0_DIR) < eco/b0.patch
	patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(B0_DIR) < eco/b0.patch
	printf '%s\n' $(abspath $(B0_RTL_FILES)) > $@.new
	mv $@.new $@
	@echo "b0: patched RTL in $(B0_DIR)/rtl"

# ECO on the routed and filled A0 database
# The A0 database is hashed, not made a prerequisite, so that the edit applies to whatever A0 stands in the
# build folder and never starts the A0 flow. The stage runs again only when a hash changes.
$(B0_FLOW)/inputs.sha256: flow/eco.tcl flow/eco_b0.tcl flow/settings.tcl flow/setup.tcl tools/router.tcl constraints/tsu_layout.sdc \
		constraints/tsu_func.sdc b0-force
	@test -f $(B0_A0)/tsu.odb || { echo "b0: no A0 database at $(B0_A0)/tsu.odb (make finish)"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(B0_A0)/tsu.odb $(filter-out b0-force,$^) > $@.new
	@echo '$(PNR_CMD)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0: inputs of the ECO changed"; fi

$(B0_FLOW)/tsu.odb: $(B0_FLOW)/inputs.sha256
	$(call run_logged,ECO_STAGE=b0 ECO_EDITS=flow/eco_b0.tcl $(PNR_CMD) flow/eco.tcl,eco)

# GDS, merged with the cell layouts and its header dates fixed, as for A0
$(B0_FLOW)/tsu.gds: $(B0_FLOW)/tsu.odb
	sed -e 's#<lef-files>.*</lef-files>#<lef-files>$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef</lef-files><lef-files>$(PLATFORM_DIR)/lef/fakeram_256x64.lef</lef-files>#' \
		$(PLATFORM_DIR)/KLayout/asap7.lyt > $(@D)/asap7.lyt
	$(call run_logged,GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=tsu -rd in_def=$(@D)/tsu.def \
		-rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/asap7.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py,gds)
	python3 scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# Layer XOR against the A0 GDS: base layers, V0 and M1 must be unchanged
$(B0_FLOW)/layer_xor.txt: $(B0_FLOW)/tsu.gds scripts/layer_xor.py b0-force
	@test -f $(B0_A0)/tsu.gds || { echo "b0: no A0 GDS at $(B0_A0)/tsu.gds (make finish)"; exit 1; }
	@rm -f $@
	$(PYTHON_EXE) scripts/layer_xor.py $(B0_A0)/tsu.gds $< --layer-map $(B0_LAYER_MAP) --tech-lef $(B0_TECH_LEF) \
		--highest-base M1 --threads 4 --report $@.new
	mv $@.new $@

# Scan shift through every chain of the B0 netlist, with the A0 cell models
$(B0_FLOW)/scan_shift.txt: $(B0_FLOW)/tsu.odb $(BUILD)/tsu/checks/cells_liberty.v scripts/scan_shift.py scripts/scan_shift.sv
	@rm -f $@ $(@D)/scan_shift.log $(@D)/scan_chains.svh
	python3 scripts/scan_shift.py $(@D)/tsu.v --chains $(@D)/scan_chains.svh --cell-models $(@D)/cells_extra.v \
		2>&1 | tee $(@D)/scan_shift.log
	timeout 900 $(SIM) $(SIM_FLAGS) -nospecify +incdir+$(@D) --top tsu_scan_tb scripts/scan_shift.sv $(@D)/tsu.v \
		$(BUILD)/tsu/checks/cells_liberty.v $(@D)/cells_extra.v tb/models/fakeram_256x64.sv 2>&1 | tee -a $(@D)/scan_shift.log
	@line=$$(grep -m1 '^SCAN_SHIFT ' $(@D)/scan_shift.log | cut -d' ' -f2,3); \
	case "$$line" in PASS\ *|FAIL\ *) echo "scan_shift $$line" > $@ ;; *) echo "scan_shift FAIL no_result" > $@ ;; esac; \
	cat $@; grep -q ' PASS ' $@

include tools/equiv_b0.mk

# The patched RTL files come with their list
$(B0_RTL_FILES): $(B0_DIR)/files.f
	@test -f $@
