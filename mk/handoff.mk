# Hand-off reports: spare-cell maps of A0, B0, the derivatives tsu_l4, tsu_l4p and tsu_l4p_lp, the speed grade
# tsu_l4p_lp_hs and its smaller outline tsu_l4p_lp_hs_ar, and the layer XOR of B0 against A0

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_COPY ?= handoff
HANDOFF_A0 := $(BUILD)/tsu/final
HANDOFF_B0 := $(BUILD)/tsu/b0
HANDOFF_THREADS := 4
HANDOFF_L4 := $(BUILD)/tsu_l4/final
HANDOFF_L4P := $(BUILD)/tsu_l4p/final
HANDOFF_L4P_LP := $(BUILD)/tsu_l4p_lp/final
HANDOFF_L4P_LP_HS := $(BUILD)/tsu_l4p_lp_hs/final
HANDOFF_L4P_LP_HS_AR := $(BUILD)/tsu_l4p_lp_hs_ar/final
HANDOFF_MAPS := spare_map_a0.txt spare_map_b0.txt spare_map_tsu_l4.txt spare_map_tsu_l4p.txt spare_map_tsu_l4p_lp.txt \
	spare_map_tsu_l4p_lp_hs.txt spare_map_tsu_l4p_lp_hs_ar.txt
HANDOFF_XOR := layer_xor_b0.txt
SPARE_MAP_CMD = openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/spare_map.tcl
LAYER_XOR_CMD = $(PYTHON_EXE) scripts/layer_xor.py --layer-map $(B0_LAYER_MAP) --tech-lef $(B0_TECH_LEF) \
	--highest-base M1 --threads $(HANDOFF_THREADS) --names A0 B0

.PHONY: spare-map spare-map-check spare-map-bad b0-xor-report b0-xor-report-check b0-xor-bad handoff-force
spare-map: $(addprefix $(HANDOFF_COPY)/,$(HANDOFF_MAPS))
b0-xor-report: $(HANDOFF_COPY)/$(HANDOFF_XOR)
handoff-force:

# The reports read whatever layouts stand in the build folder and are made again on every call, so that a
# check always compares a fresh build. The layouts are tested for, never made prerequisites, so that no
# layout stage starts from here.
define need_file
	@test -f $(1) || { echo "handoff: no $(1) ($(2))"; exit 1; }
endef

# Compare committed copies with fresh builds
define compare_copies
	@status=0; for name in $(1); do \
		if [ ! -f $(HANDOFF_COPY)/$$name ]; then \
			echo "handoff: $(HANDOFF_COPY)/$$name is missing"; status=1; \
		elif diff -u $(HANDOFF_COPY)/$$name $(HANDOFF_DIR)/$$name > $(HANDOFF_DIR)/$$name.diff; then \
			echo "handoff: $(HANDOFF_COPY)/$$name matches a fresh build"; \
		else \
			head -n 40 $(HANDOFF_DIR)/$$name.diff; \
			echo "handoff: $(HANDOFF_COPY)/$$name differs from a fresh build ($(2) updates it)"; status=1; \
		fi; \
	done; exit $$status
endef

$(addprefix $(HANDOFF_COPY)/,$(HANDOFF_MAPS) $(HANDOFF_XOR)): $(HANDOFF_COPY)/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Spare-cell maps
$(HANDOFF_DIR)/spare_map_a0.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_A0)/tsu.def,make finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=A0 SPARE_DEF=$(HANDOFF_A0)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_b0.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_B0)/tsu.def,make b0-eco)
	$(call need_file,$(HANDOFF_B0)/eco.log,make b0-eco)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=B0 SPARE_DEF=$(HANDOFF_B0)/tsu.def SPARE_ECO_LOG=$(HANDOFF_B0)/eco.log SPARE_MAP=$@.new \
		$(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_tsu_l4.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_L4)/tsu.def,make l4-finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=tsu_l4 SPARE_DEF=$(HANDOFF_L4)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_tsu_l4p.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_L4P)/tsu.def,make l4p-finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=tsu_l4p SPARE_DEF=$(HANDOFF_L4P)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_tsu_l4p_lp.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_L4P_LP)/tsu.def,make l4p-lp-finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=tsu_l4p_lp SPARE_DEF=$(HANDOFF_L4P_LP)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_tsu_l4p_lp_hs.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_L4P_LP_HS)/tsu.def,make l4p-lp-hs-finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=tsu_l4p_lp_hs SPARE_DEF=$(HANDOFF_L4P_LP_HS)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

$(HANDOFF_DIR)/spare_map_tsu_l4p_lp_hs_ar.txt: scripts/spare_map.tcl handoff-force
	$(call need_file,$(HANDOFF_L4P_LP_HS_AR)/tsu.def,make l4p-lp-hs-ar-finish)
	@mkdir -p $(@D)
	@rm -f $@
	SPARE_REVISION=tsu_l4p_lp_hs_ar SPARE_DEF=$(HANDOFF_L4P_LP_HS_AR)/tsu.def SPARE_MAP=$@.new $(SPARE_MAP_CMD)
	mv $@.new $@

spare-map-check: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MAPS))
	$(call compare_copies,$(HANDOFF_MAPS),make spare-map)

# Map one bad input: name, revision, DEF, ECO log and the one fault expected
define bad_map
	@echo "handoff: mapping the bad input $(1)"
	@status=0; SPARE_REVISION=$(2) SPARE_DEF=$(3) SPARE_ECO_LOG=$(4) SPARE_MAP=$(HANDOFF_DIR)/bad/$(1).txt \
		$(SPARE_MAP_CMD) > $(HANDOFF_DIR)/bad/$(1).log 2>&1 || status=$$?; \
	grep -E '^(spare_map: FAIL|SPARE_MAP|Error)' $(HANDOFF_DIR)/bad/$(1).log; \
	if [ $$status = 0 ] || ! grep -q '^SPARE_MAP $(2) FAIL 1 faults' $(HANDOFF_DIR)/bad/$(1).log || \
			! grep -q '^spare_map: FAIL  $(5)' $(HANDOFF_DIR)/bad/$(1).log; then \
		echo "handoff: the spare map missed $(1)"; exit 1; \
	fi
endef

# Show that the map fails on a spare input taken off its tie net in A0 and on a used spare without a purpose
# in B0
spare-map-bad:
	$(call need_file,$(HANDOFF_A0)/tsu.def,make finish)
	$(call need_file,$(HANDOFF_B0)/tsu.def,make b0-eco)
	$(call need_file,$(HANDOFF_B0)/eco.log,make b0-eco)
	@mkdir -p $(HANDOFF_DIR)/bad
	@sed -e 's/( spare_5_NAND2x1_0_0 B ) //' $(HANDOFF_A0)/tsu.def > $(HANDOFF_DIR)/bad/input_open.def
	@grep -v '^eco_b0: bank 0 hit NOR ' $(HANDOFF_B0)/eco.log > $(HANDOFF_DIR)/bad/purpose_lost_eco.log
	@! cmp -s $(HANDOFF_A0)/tsu.def $(HANDOFF_DIR)/bad/input_open.def || { echo "handoff: input_open is no different"; exit 1; }
	@! cmp -s $(HANDOFF_B0)/eco.log $(HANDOFF_DIR)/bad/purpose_lost_eco.log || { echo "handoff: purpose_lost is no different"; exit 1; }
	$(call bad_map,input_open,A0,$(HANDOFF_DIR)/bad/input_open.def,,spare_5_NAND2x1_0_0 is not tied and open: B on no net)
	$(call bad_map,purpose_lost,B0,$(HANDOFF_B0)/tsu.def,$(HANDOFF_DIR)/bad/purpose_lost_eco.log,spare_69_NOR2x1_0_3 drives .* but has no purpose line)
	@echo "handoff: the spare map failed on both bad inputs"

# Layer XOR of B0 against A0
$(HANDOFF_DIR)/layer_xor_b0.txt: scripts/layer_xor.py handoff-force
	$(call need_file,$(HANDOFF_A0)/tsu.gds,make finish)
	$(call need_file,$(HANDOFF_B0)/tsu.gds,make b0-gds)
	@mkdir -p $(@D)
	@rm -f $@
	$(LAYER_XOR_CMD) $(HANDOFF_A0)/tsu.gds $(HANDOFF_B0)/tsu.gds --generated-by "make b0-xor-report" --report $@.new
	mv $@.new $@

b0-xor-report-check: $(HANDOFF_DIR)/$(HANDOFF_XOR)
	$(call compare_copies,$(HANDOFF_XOR),make b0-xor-report)

# Show that the XOR fails on a B0 copy with one M1 shape moved by 0.1 um
b0-xor-bad:
	$(call need_file,$(HANDOFF_A0)/tsu.gds,make finish)
	$(call need_file,$(HANDOFF_B0)/tsu.gds,make b0-gds)
	@mkdir -p $(HANDOFF_DIR)/bad
	@rm -f $(HANDOFF_DIR)/bad/m1_moved.gds $(HANDOFF_DIR)/bad/layer_xor_m1_moved.txt
	$(PYTHON_EXE) scripts/layer_xor.py move-shape $(HANDOFF_B0)/tsu.gds $(HANDOFF_DIR)/bad/m1_moved.gds --layer 19/0 --dy 0.1
	@echo "handoff: running the layer XOR on the bad copy m1_moved"
	@status=0; $(LAYER_XOR_CMD) $(HANDOFF_A0)/tsu.gds $(HANDOFF_DIR)/bad/m1_moved.gds \
		--report $(HANDOFF_DIR)/bad/layer_xor_m1_moved.txt > $(HANDOFF_DIR)/bad/layer_xor_m1_moved.log 2>&1 || status=$$?; \
	grep -E '^(layer_xor: (M1|V0) |LAYER_XOR)' $(HANDOFF_DIR)/bad/layer_xor_m1_moved.log; \
	if [ $$status = 1 ] && grep -q '^layer_xor FAIL ' $(HANDOFF_DIR)/bad/layer_xor_m1_moved.txt && \
			grep -q '^M1 19/0 .* FAIL$$' $(HANDOFF_DIR)/bad/layer_xor_m1_moved.txt; then \
		echo "handoff: the layer XOR failed on M1 for the copy with one M1 shape moved, as it must"; \
	else \
		echo "handoff: the layer XOR did not fail on M1 for the bad copy (exit status $$status)"; exit 1; \
	fi
