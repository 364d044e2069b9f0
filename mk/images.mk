# Floorplan pictures of the README and the specification

IMAGES_DIR := $(BUILD)/images
IMAGES_SCRIPT := scripts/floorplan_image.py
IMAGES_WIDTH := 800
IMAGES_LEF := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
IMAGES_DOC := doc/images/tsu_a0_floorplan.png doc/images/tsu_b0_eco.png doc/images/tsu_l4_floorplan.png \
	doc/images/tsu_l4p_floorplan.png doc/images/tsu_l4p_lp_floorplan.png doc/images/tsu_l4p_lp_hs_floorplan.png \
	doc/images/tsu_l4p_lp_hs_ar_floorplan.png

.PHONY: images
images: $(IMAGES_DOC)

# A0 by unit, with the cell counts by unit group
$(IMAGES_DIR)/tsu_a0_floorplan.png: $(FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --def $(FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_a0_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# The derivative tsu_l4 by unit
$(IMAGES_DIR)/tsu_l4_floorplan.png: $(L4_FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --name tsu_l4 --def $(L4_FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_l4_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# The derivative tsu_l4p by unit
$(IMAGES_DIR)/tsu_l4p_floorplan.png: $(L4P_FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --name tsu_l4p --def $(L4P_FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_l4p_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# The derivative tsu_l4p_lp by unit
$(IMAGES_DIR)/tsu_l4p_lp_floorplan.png: $(L4P_LP_FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --name tsu_l4p_lp --def $(L4P_LP_FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_l4p_lp_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# The speed grade tsu_l4p_lp_hs by unit, with its SRAM clock gates marked
$(IMAGES_DIR)/tsu_l4p_lp_hs_floorplan.png: $(L4P_LP_HS_FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --name tsu_l4p_lp_hs --sram-gates --def $(L4P_LP_HS_FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_l4p_lp_hs_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# tsu_l4p_lp_hs_ar by unit, with its SRAM clock gates marked
$(IMAGES_DIR)/tsu_l4p_lp_hs_ar_floorplan.png: $(L4P_LP_HS_AR_FLOW_DIR)/final/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) floorplan --name tsu_l4p_lp_hs_ar --sram-gates --def $(L4P_LP_HS_AR_FLOW_DIR)/final/tsu.def $(IMAGES_LEF) \
		--counts $(IMAGES_DIR)/tsu_l4p_lp_hs_ar_units.txt --image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

# B0 spare cells and rewired nets over the faded floorplan
$(IMAGES_DIR)/tsu_b0_eco.png: $(B0_FLOW)/tsu.odb $(IMAGES_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(IMAGES_SCRIPT) eco --def $(B0_FLOW)/tsu.def --eco-log $(B0_FLOW)/eco.log $(IMAGES_LEF) \
		--image $@.new --width $(IMAGES_WIDTH)
	mv $@.new $@

$(IMAGES_DOC): doc/images/%.png: $(IMAGES_DIR)/%.png
	cp $< $@
