# Hand-off views of A0, B0, the derivatives tsu_l4, tsu_l4p and tsu_l4p_lp, the speed grade tsu_l4p_lp_hs and its
# smaller outline tsu_l4p_lp_hs_ar, and their checks

VIEWS_DIR := $(BUILD)/views
VIEWS_CHECK_DIR := $(BUILD)/views-check
VIEWS_REVISIONS := a0 b0 tsu_l4 tsu_l4p tsu_l4p_lp tsu_l4p_lp_hs tsu_l4p_lp_hs_ar
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Layout folder, file name and settings overlay of each revision
# The derivative's files take its own name, so that they cannot be mistaken for those of A0 or B0. The cell is
# tsu in all of them.
VIEWS_SOURCE_a0 := $(BUILD)/tsu/final
VIEWS_SOURCE_b0 := $(BUILD)/tsu/b0
VIEWS_SOURCE_tsu_l4 := $(BUILD)/tsu_l4/final
VIEWS_SOURCE_tsu_l4p := $(BUILD)/tsu_l4p/final
VIEWS_SOURCE_tsu_l4p_lp := $(BUILD)/tsu_l4p_lp/final
VIEWS_SOURCE_tsu_l4p_lp_hs := $(BUILD)/tsu_l4p_lp_hs/final
VIEWS_SOURCE_tsu_l4p_lp_hs_ar := $(BUILD)/tsu_l4p_lp_hs_ar/final
VIEWS_NAME_a0 := tsu
VIEWS_NAME_b0 := tsu
VIEWS_NAME_tsu_l4 := tsu_l4
VIEWS_NAME_tsu_l4p := tsu_l4p
VIEWS_NAME_tsu_l4p_lp := tsu_l4p_lp
VIEWS_NAME_tsu_l4p_lp_hs := tsu_l4p_lp_hs
VIEWS_NAME_tsu_l4p_lp_hs_ar := tsu_l4p_lp_hs_ar
VIEWS_SETTINGS_tsu_l4 := flow/settings_tsu_l4.tcl
VIEWS_SETTINGS_tsu_l4p := flow/settings_tsu_l4p.tcl
VIEWS_SETTINGS_tsu_l4p_lp := flow/settings_tsu_l4p_lp.tcl
VIEWS_SETTINGS_tsu_l4p_lp_hs := flow/settings_tsu_l4p_lp_hs.tcl
VIEWS_SETTINGS_tsu_l4p_lp_hs_ar := flow/settings_tsu_l4p_lp_hs_ar.tcl
views_files = $(1).gds $(1).lef $(1).v $(1)_sim.v $(1).spef $(VIEWS_MODES:%=$(1)_%.sdc) $(VIEWS_CORNERS:%=$(1)_%.lib)

# Environment of the router on a revision's layout, as its layout stages had it
views_env = $(call flow_env,$(patsubst %/,%,$(dir $(VIEWS_SOURCE_$(1)))),$(VIEWS_SETTINGS_$(1)))

# Constraints of each mode and of the timing models
# A revision at other clocks names its own files here. Only those are passed to the scripts, whose defaults are
# the files of the released revisions, so that their commands and stamps stay as they were.
VIEWS_MODE_SDC_tsu_l4p_lp_hs_func := constraints/tsu_hs_func.sdc
VIEWS_TIMING_SDC_tsu_l4p_lp_hs := constraints/tsu_hs_views.sdc
VIEWS_MODE_SDC_tsu_l4p_lp_hs_ar_func := constraints/tsu_hs_func.sdc
VIEWS_TIMING_SDC_tsu_l4p_lp_hs_ar := constraints/tsu_hs_views.sdc
views_mode_sdc = $(or $(VIEWS_MODE_SDC_$(1)_$(2)),constraints/tsu_$(2).sdc)
views_timing_sdc = $(or $(VIEWS_TIMING_SDC_$(1)),constraints/tsu_views.sdc)
views_func_sdc = $(call views_mode_sdc,$(1),func)
views_mode_env = $(if $(VIEWS_MODE_SDC_$(1)_$(2)), VIEW_MODE_SDC=$(VIEWS_MODE_SDC_$(1)_$(2)))
views_timing_env = $(if $(VIEWS_TIMING_SDC_$(1)), VIEW_TIMING_SDC=$(VIEWS_TIMING_SDC_$(1)))
views_func_env = $(if $(VIEWS_MODE_SDC_$(1)_func), FUNC_SDC=$(VIEWS_MODE_SDC_$(1)_func))
views_block_env = $(call views_func_env,$(1))$(if $(VIEWS_TIMING_SDC_$(1)), VIEWS_SDC=$(VIEWS_TIMING_SDC_$(1)))

VIEWS_LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl
views_libraries = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib* \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: views views-check views-check-bad
views: $(foreach revision,$(VIEWS_REVISIONS),$(addprefix $(VIEWS_DIR)/$(revision)/,$(call views_files,$(VIEWS_NAME_$(revision)))))

# The router runs on four threads here, whatever the flow uses.
$(VIEWS_DIR)/% $(VIEWS_CHECK_DIR)/%: FLOW_THREADS = 4

# Views of one revision: revision, folder of its finished layout, file name, settings overlay
# The layout is hashed, not made a prerequisite, so that the views follow whatever layout stands in the build
# folder and never start the flow or the ECO. Each stage runs again only when a hash changes.
define views_revision
$(VIEWS_DIR)/$(1)/source.sha256: flow/settings.tcl $(4) flow-force
	@test -f $(2)/tsu.odb -a -f $(2)/tsu.gds || { echo "views: no finished layout in $(2)"; exit 1; }
	$$(call write_stamp,$$(shell sha256sum $(2)/tsu.odb $(2)/tsu.gds))

# GDS, copied so that the hand-off keeps it when the layout is built again
$(VIEWS_DIR)/$(1)/$(3).gds: $(VIEWS_DIR)/$(1)/source.sha256
	cp $(2)/tsu.gds $$@.new
	mv $$@.new $$@

# Netlists and abstract
$(VIEWS_DIR)/$(1)/abstract.sha256: $(VIEWS_DIR)/$(1)/source.sha256 flow/views.tcl flow/settings.tcl $(4) flow-force
	$$(call write_stamp,$(call views_env,$(1)) $$(PNR_CMD) abstract $(3))

$(VIEWS_DIR)/$(1)/$(3).lef $(VIEWS_DIR)/$(1)/$(3).v $(VIEWS_DIR)/$(1)/$(3)_sim.v &: $(VIEWS_DIR)/$(1)/abstract.sha256
	$$(call run_logged,$(call views_env,$(1)) VIEW_STEP=abstract VIEW_NAME=$(3) VIEW_SOURCE=$(2) VIEW_DIR=$$(@D) \
		$$(PNR_CMD) flow/views.tcl,abstract)

# Parasitics
$(VIEWS_DIR)/$(1)/parasitics.sha256: $(VIEWS_DIR)/$(1)/source.sha256 flow/views.tcl flow/settings.tcl $(4) \
		$(PLATFORM_DIR)/rcx_patterns.rules flow-force
	$$(call write_stamp,$(call views_env,$(1)) $$(PNR_CMD) parasitics $(3))

$(VIEWS_DIR)/$(1)/$(3).spef: $(VIEWS_DIR)/$(1)/parasitics.sha256
	$$(call run_logged,$(call views_env,$(1)) VIEW_STEP=parasitics VIEW_NAME=$(3) VIEW_SOURCE=$(2) VIEW_DIR=$$(@D) \
		$$(PNR_CMD) flow/views.tcl,parasitics)

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(1),$(2),$(3),$(4),$(mode))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(1),$(2),$(3),$(4),$(corner))))
endef

# Constraints of one mode as applied to the final layout: revision, layout folder, file name, settings overlay, mode
define views_mode
$(VIEWS_DIR)/$(1)/constraints_$(5).sha256: $(VIEWS_DIR)/$(1)/source.sha256 $(VIEWS_DIR)/$(1)/$(3).spef flow/views.tcl \
		flow/settings.tcl $(4) $(call views_mode_sdc,$(1),$(5)) $(VIEWS_SDC_HELPER) \
		$(foreach corner,$(VIEWS_CORNERS),$(call views_libraries,$(corner))) flow-force
	$$(call write_stamp,$(call views_env,$(1))$(call views_mode_env,$(1),$(5)) $$(PNR_CMD) constraints $(5) $(3))

$(VIEWS_DIR)/$(1)/$(3)_$(5).sdc: $(VIEWS_DIR)/$(1)/constraints_$(5).sha256
	$$(call run_logged,$(call views_env,$(1))$(call views_mode_env,$(1),$(5)) VIEW_STEP=constraints VIEW_MODE=$(5) VIEW_NAME=$(3) VIEW_SOURCE=$(2) \
		VIEW_DIR=$$(@D) $$(PNR_CMD) flow/views.tcl,constraints_$(5))
endef

# Timing model of one corner, in a session with that corner alone: revision, layout folder, file name, settings
# overlay, corner
# The script scales the clock-to-output arcs by the block's derates and starts each data input's capacitance
# range at the pins of its cells, because the model writer leaves out the one and lumps the wire into the other.
# Hold at a long input wire then reads pessimistic in a top, by up to 45 ps at SS.
define views_corner
$(VIEWS_DIR)/$(1)/timing_$(5).sha256: $(VIEWS_DIR)/$(1)/source.sha256 $(VIEWS_DIR)/$(1)/$(3).spef flow/views.tcl \
		flow/settings.tcl $(4) $(call views_timing_sdc,$(1)) $(VIEWS_SDC_HELPER) $(call views_libraries,$(5)) flow-force
	$$(call write_stamp,$(call views_env,$(1))$(call views_timing_env,$(1)) $$(PNR_CMD) timing $(5) $(3))

$(VIEWS_DIR)/$(1)/$(3)_$(5).lib: $(VIEWS_DIR)/$(1)/timing_$(5).sha256
	$$(call run_logged,$(call views_env,$(1))$(call views_timing_env,$(1)) VIEW_STEP=timing VIEW_CORNER=$(5) VIEW_NAME=$(3) VIEW_SOURCE=$(2) \
		VIEW_DIR=$$(@D) $$(PNR_CMD) flow/views.tcl,timing_$(5))
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval \
	$(call views_revision,$(revision),$(VIEWS_SOURCE_$(revision)),$(VIEWS_NAME_$(revision)),$(VIEWS_SETTINGS_$(revision)))))

# Checks of each view, by the tool that will read it
VIEWS_CHECK_SECONDS := 900
VIEWS_CHECK_KEYS := gds_lef spef timing
views-check: $(foreach revision,$(VIEWS_REVISIONS),$(VIEWS_CHECK_KEYS:%=$(VIEWS_CHECK_DIR)/$(revision)/%.txt))
	@echo "views-check: results"
	@faults=0; for file in $^; do \
		revision=$$(basename $$(dirname $$file)); read key status figure < $$file; \
		listed=$$(awk -v stage=views-$$revision -v key=$$key '$$1 == stage && $$2 == key' $(CHECK_MISSES)); \
		if [ "$$status" = PASS ] && [ -z "$$listed" ]; then echo "$$revision $$key PASS $$figure"; \
		elif [ "$$status" = PASS ]; then echo "$$revision $$key PASS $$figure, but listed as a miss: remove its row"; faults=$$((faults + 1)); \
		elif [ -n "$$listed" ]; then echo "$$revision $$key $$status $$figure (listed miss: $$(echo "$$listed" | cut -d' ' -f3-))"; \
		else echo "$$revision $$key $$status $$figure"; faults=$$((faults + 1)); fi; \
	done; \
	[ $$faults -eq 0 ] || { echo "views-check: $$faults checks failed"; exit 1; }

# Checks of one revision: revision, layout folder, file name, settings overlay
define views_check_revision
# GDS outline and pins against the abstract
$(VIEWS_CHECK_DIR)/$(1)/gds_lef.txt: $(VIEWS_DIR)/$(1)/$(3).gds $(VIEWS_DIR)/$(1)/$(3).lef scripts/check_views_gds.py
	@rm -f $$@
	@mkdir -p $$(@D)
	-timeout $(VIEWS_CHECK_SECONDS) $(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_DIR)/$(1)/$(3).gds \
		$(VIEWS_DIR)/$(1)/$(3).lef --layer-map $(VIEWS_LAYER_MAP) --result $$@ 2>&1 | tee $$(@D)/gds_lef.log
	@test -s $$@ || echo "gds_lef FAIL not_run" > $$@

# Parasitics with the netlist in the open timer
$(VIEWS_CHECK_DIR)/$(1)/spef.txt: $(VIEWS_DIR)/$(1)/$(3).v $(VIEWS_DIR)/$(1)/$(3).spef $(VIEWS_DIR)/$(1)/$(3)_func.sdc \
		scripts/check_views_spef.tcl
	@rm -f $$@
	@mkdir -p $$(@D)
	-PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(3).v CHECK_SPEF=$(VIEWS_DIR)/$(1)/$(3).spef \
		CHECK_SDC=$(VIEWS_DIR)/$(1)/$(3)_func.sdc CHECK_RESULT=$$@ \
		timeout $(VIEWS_CHECK_SECONDS) sta -threads 4 -no_init -exit scripts/check_views_spef.tcl > $$(@D)/spef.log 2>&1
	@grep '^check_views_spef\|^spef ' $$(@D)/spef.log
	@test -s $$@ || echo "spef FAIL not_run" > $$@

# Port slack of the views in a top against the block's own
$(VIEWS_CHECK_DIR)/$(1)/timing.txt: $(VIEWS_CORNERS:%=$(VIEWS_CHECK_DIR)/$(1)/top_%.txt) scripts/check_views_timing.py \
		$(call views_func_sdc,$(1))
	@rm -f $$@
	-python3 scripts/check_views_timing.py --corners $(VIEWS_CORNERS) --folder $$(@D) --sdc $(call views_func_sdc,$(1)) \
		--label $(1) --result $$@ 2>&1 | tee $$(@D)/timing.log
	@test -s $$@ || echo "timing FAIL not_run" > $$@

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check_corner,$(1),$(2),$(3),$(4),$(corner))))
endef

# Port slack of one corner, in the block and in the top: revision, layout folder, file name, settings overlay, corner
define views_check_corner
$(VIEWS_CHECK_DIR)/$(1)/block_$(5).txt: $(VIEWS_DIR)/$(1)/source.sha256 scripts/check_views_block.tcl flow/settings.tcl $(4) \
		$(call views_func_sdc,$(1)) $(call views_timing_sdc,$(1)) $(VIEWS_SDC_HELPER)
	@rm -f $$@
	@mkdir -p $$(@D)
	-$(call views_env,$(1))$(call views_block_env,$(1)) CHECK_LAYOUT=$(2) CHECK_CORNER=$(5) CHECK_OUTPUT=$$@ timeout $(VIEWS_CHECK_SECONDS) \
		$$(PNR_CMD) scripts/check_views_block.tcl > $$(@D)/block_$(5).log 2>&1
	@grep '^check_views_block' $$(@D)/block_$(5).log

$(VIEWS_CHECK_DIR)/$(1)/top_$(5).txt: $(VIEWS_CHECK_DIR)/$(1)/block_$(5).txt $(VIEWS_DIR)/$(1)/$(3).lef \
		$(VIEWS_DIR)/$(1)/$(3)_$(5).lib scripts/check_views_top.tcl $(call views_func_sdc,$(1)) $(VIEWS_SDC_HELPER)
	@rm -f $$@
	-PLATFORM_DIR=$(PLATFORM_DIR)$(call views_func_env,$(1)) CHECK_VIEWS=$(VIEWS_DIR)/$(1) CHECK_NAME=$(3) CHECK_CORNER=$(5) CHECK_BLOCK=$$< \
		CHECK_WORK=$$(@D) CHECK_OUTPUT=$$@ timeout $(VIEWS_CHECK_SECONDS) openroad -threads 4 -no_init -no_splash -exit \
		scripts/check_views_top.tcl > $$(@D)/top_$(5).log 2>&1
	@grep '^check_views_top' $$(@D)/top_$(5).log
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval \
	$(call views_check_revision,$(revision),$(VIEWS_SOURCE_$(revision)),$(VIEWS_NAME_$(revision)),$(VIEWS_SETTINGS_$(revision)))))

# Show that each check fails on a bad view of A0: a pin left out of the abstract, parasitics cut off after half
# their nets, and the slow model standing in for the fast one
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
VIEWS_BAD_SOURCE := $(VIEWS_DIR)/a0
views-check-bad: $(addprefix $(VIEWS_BAD_SOURCE)/,tsu.gds tsu.lef tsu.v tsu.spef tsu_func.sdc tsu_SS.lib) \
		$(VIEWS_CHECK_DIR)/a0/block_FF.txt scripts/check_views_gds.py scripts/check_views_spef.tcl \
		scripts/check_views_top.tcl scripts/check_views_timing.py
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)/views
	awk '$$1 == "PIN" && $$2 == "req_valid" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "req_valid" { skip = 0 }' \
		$(VIEWS_BAD_SOURCE)/tsu.lef > $(VIEWS_BAD_DIR)/views/tsu.lef
	awk -v keep=$$(($$(grep -c '^\*D_NET' $(VIEWS_BAD_SOURCE)/tsu.spef) / 2)) \
		'/^\*D_NET/ { nets++ } nets > keep { exit } { print }' $(VIEWS_BAD_SOURCE)/tsu.spef > $(VIEWS_BAD_DIR)/views/tsu.spef
	@mkdir -p $(VIEWS_BAD_DIR)/timing
	cp $(VIEWS_BAD_SOURCE)/tsu.lef $(VIEWS_BAD_DIR)/timing/tsu.lef
	cp $(VIEWS_BAD_SOURCE)/tsu_SS.lib $(VIEWS_BAD_DIR)/timing/tsu_FF.lib
	cp $(VIEWS_CHECK_DIR)/a0/block_FF.txt $(VIEWS_BAD_DIR)/block_FF.txt
	@for file in tsu.lef tsu.spef; do ! cmp -s $(VIEWS_BAD_SOURCE)/$$file $(VIEWS_BAD_DIR)/views/$$file \
		|| { echo "views-check-bad: the bad $$file is unchanged"; exit 1; }; done
	@echo "views-check-bad: abstract without req_valid"
	-$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_BAD_SOURCE)/tsu.gds $(VIEWS_BAD_DIR)/views/tsu.lef \
		--layer-map $(VIEWS_LAYER_MAP) --result $(VIEWS_BAD_DIR)/gds_lef.txt > $(VIEWS_BAD_DIR)/gds_lef.log 2>&1; \
		echo "exit $$?" >> $(VIEWS_BAD_DIR)/gds_lef.log
	@grep '^check_views_gds\|^gds_lef\|^exit' $(VIEWS_BAD_DIR)/gds_lef.log
	@echo "views-check-bad: parasitics of half the nets"
	-PLATFORM_DIR=$(PLATFORM_DIR) CHECK_NETLIST=$(VIEWS_BAD_SOURCE)/tsu.v CHECK_SPEF=$(VIEWS_BAD_DIR)/views/tsu.spef \
		CHECK_SDC=$(VIEWS_BAD_SOURCE)/tsu_func.sdc CHECK_RESULT=$(VIEWS_BAD_DIR)/spef.txt \
		timeout $(VIEWS_CHECK_SECONDS) sta -threads 4 -no_init -exit scripts/check_views_spef.tcl > $(VIEWS_BAD_DIR)/spef.log 2>&1; \
		echo "exit $$?" >> $(VIEWS_BAD_DIR)/spef.log
	@grep -m3 '^check_views_spef: unannotated' $(VIEWS_BAD_DIR)/spef.log
	@grep '^check_views_spef: [0-9]\|^spef\|^exit' $(VIEWS_BAD_DIR)/spef.log
	@echo "views-check-bad: the slow model as the fast one"
	-PLATFORM_DIR=$(PLATFORM_DIR) CHECK_VIEWS=$(VIEWS_BAD_DIR)/timing CHECK_NAME=tsu CHECK_CORNER=FF \
		CHECK_BLOCK=$(VIEWS_BAD_DIR)/block_FF.txt \
		CHECK_WORK=$(VIEWS_BAD_DIR) CHECK_OUTPUT=$(VIEWS_BAD_DIR)/top_FF.txt \
		timeout $(VIEWS_CHECK_SECONDS) openroad -threads 4 -no_init -no_splash -exit scripts/check_views_top.tcl > $(VIEWS_BAD_DIR)/top_FF.log 2>&1
	-python3 scripts/check_views_timing.py --corners FF --folder $(VIEWS_BAD_DIR) --sdc constraints/tsu_func.sdc \
		--label "a0, slow model as the fast one" --result $(VIEWS_BAD_DIR)/timing.txt > $(VIEWS_BAD_DIR)/timing.log 2>&1; \
		echo "exit $$?" >> $(VIEWS_BAD_DIR)/timing.log
	@grep -v '^check_views_timing: FF' $(VIEWS_BAD_DIR)/timing.log
	@status=0; for key in gds_lef spef timing; do \
		if grep -q "^$$key FAIL " $(VIEWS_BAD_DIR)/$$key.txt && grep -q '^exit [1-9]' $(VIEWS_BAD_DIR)/$$key.log; then \
			echo "views-check-bad: $$key failed on its bad view, as it must"; \
		else echo "views-check-bad: $$key missed its bad view"; status=1; fi; done; exit $$status

# Abstract of tsu_l4p_lp against tsu_l4p's
# The low-power derivative is a drop-in replacement, so its size and every pin's direction, use, layer and
# shapes must equal tsu_l4p's.
ABSTRACT_REFERENCE := $(VIEWS_DIR)/tsu_l4p/tsu_l4p.lef
ABSTRACT_LP := $(VIEWS_DIR)/tsu_l4p_lp/tsu_l4p_lp.lef
ABSTRACT_BAD_DIR := $(VIEWS_CHECK_DIR)/abstract_bad

.PHONY: abstract-check-l4p-lp abstract-check-l4p-lp-bad
abstract-check-l4p-lp: $(ABSTRACT_REFERENCE) $(ABSTRACT_LP) scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_LP)

# Show that the comparison fails on a copy of the abstract with the first shape of req_valid moved 0.216 um east
abstract-check-l4p-lp-bad: $(ABSTRACT_REFERENCE) $(ABSTRACT_LP) scripts/compare_abstracts.py
	@rm -rf $(ABSTRACT_BAD_DIR)
	@mkdir -p $(ABSTRACT_BAD_DIR)
	awk '$$1 == "PIN" && $$2 == "req_valid" { pin = 1 } \
		pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.216); $$4 = sprintf("%.3f", $$4 + 0.216); moved = 1 } \
		{ print } pin && $$1 == "END" && $$2 == "req_valid" { pin = 0 }' \
		$(ABSTRACT_LP) > $(ABSTRACT_BAD_DIR)/pin_moved.lef
	@! cmp -s $(ABSTRACT_LP) $(ABSTRACT_BAD_DIR)/pin_moved.lef \
		|| { echo "abstract-check-l4p-lp-bad: the copy is unchanged"; exit 1; }
	@diff $(ABSTRACT_LP) $(ABSTRACT_BAD_DIR)/pin_moved.lef || true
	@status=0; python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_BAD_DIR)/pin_moved.lef \
		> $(ABSTRACT_BAD_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(ABSTRACT_BAD_DIR)/compare.log; \
	if [ $$status = 1 ] && grep -q '^compare_abstracts: FAIL pin req_valid:' $(ABSTRACT_BAD_DIR)/compare.log \
			&& grep -q '^compare_abstracts: FAIL, 1 differences' $(ABSTRACT_BAD_DIR)/compare.log; then \
		echo "abstract-check-l4p-lp-bad: the comparison failed on the moved pin req_valid, as it must"; \
	else echo "abstract-check-l4p-lp-bad: the comparison missed the moved pin (exit status $$status)"; exit 1; fi

# Abstract of the speed grade tsu_l4p_lp_hs against tsu_l4p's, for the same reason
ABSTRACT_HS := $(VIEWS_DIR)/tsu_l4p_lp_hs/tsu_l4p_lp_hs.lef
ABSTRACT_HS_BAD_DIR := $(VIEWS_CHECK_DIR)/abstract_hs_bad

.PHONY: abstract-check-l4p-lp-hs abstract-check-l4p-lp-hs-bad
abstract-check-l4p-lp-hs: $(ABSTRACT_REFERENCE) $(ABSTRACT_HS) scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_HS)

# Show that the comparison fails on the speed grade's abstract with the same pin shape moved
abstract-check-l4p-lp-hs-bad: $(ABSTRACT_REFERENCE) $(ABSTRACT_HS) scripts/compare_abstracts.py
	@rm -rf $(ABSTRACT_HS_BAD_DIR)
	@mkdir -p $(ABSTRACT_HS_BAD_DIR)
	awk '$$1 == "PIN" && $$2 == "req_valid" { pin = 1 } \
		pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.216); $$4 = sprintf("%.3f", $$4 + 0.216); moved = 1 } \
		{ print } pin && $$1 == "END" && $$2 == "req_valid" { pin = 0 }' \
		$(ABSTRACT_HS) > $(ABSTRACT_HS_BAD_DIR)/pin_moved.lef
	@! cmp -s $(ABSTRACT_HS) $(ABSTRACT_HS_BAD_DIR)/pin_moved.lef \
		|| { echo "abstract-check-l4p-lp-hs-bad: the copy is unchanged"; exit 1; }
	@diff $(ABSTRACT_HS) $(ABSTRACT_HS_BAD_DIR)/pin_moved.lef || true
	@status=0; python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ABSTRACT_HS_BAD_DIR)/pin_moved.lef \
		> $(ABSTRACT_HS_BAD_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(ABSTRACT_HS_BAD_DIR)/compare.log; \
	if [ $$status = 1 ] && grep -q '^compare_abstracts: FAIL pin req_valid:' $(ABSTRACT_HS_BAD_DIR)/compare.log \
			&& grep -q '^compare_abstracts: FAIL, 1 differences' $(ABSTRACT_HS_BAD_DIR)/compare.log; then \
		echo "abstract-check-l4p-lp-hs-bad: the comparison failed on the moved pin req_valid, as it must"; \
	else echo "abstract-check-l4p-lp-hs-bad: the comparison missed the moved pin (exit status $$status)"; exit 1; fi

# Abstract of tsu_l4p_lp_hs_ar against its outline and pin table
# Its pins are tsu_l4p's moved with the shorter edges, so the abstract is compared with the die and the pin table
# that the layout took, rather than with tsu_l4p's abstract.
ABSTRACT_AR := $(VIEWS_DIR)/tsu_l4p_lp_hs_ar/tsu_l4p_lp_hs_ar.lef
ABSTRACT_AR_TABLE := flow/pins_tsu_l4p_lp_hs_ar.txt
ABSTRACT_AR_SIZE := 368.982 92.340
ABSTRACT_AR_BAD_DIR := $(VIEWS_CHECK_DIR)/abstract_ar_bad

.PHONY: abstract-check-l4p-lp-hs-ar abstract-check-l4p-lp-hs-ar-bad
abstract-check-l4p-lp-hs-ar: $(ABSTRACT_AR_TABLE) $(ABSTRACT_AR) scripts/compare_abstracts.py
	python3 scripts/compare_abstracts.py --table $(ABSTRACT_AR_TABLE) --size "$(ABSTRACT_AR_SIZE)" $(ABSTRACT_AR)

# Show that the comparison fails on the abstract with one pin shape moved
abstract-check-l4p-lp-hs-ar-bad: $(ABSTRACT_AR_TABLE) $(ABSTRACT_AR) scripts/compare_abstracts.py
	@rm -rf $(ABSTRACT_AR_BAD_DIR)
	@mkdir -p $(ABSTRACT_AR_BAD_DIR)
	awk '$$1 == "PIN" && $$2 == "req_valid" { pin = 1 } \
		pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.216); $$4 = sprintf("%.3f", $$4 + 0.216); moved = 1 } \
		{ print } pin && $$1 == "END" && $$2 == "req_valid" { pin = 0 }' \
		$(ABSTRACT_AR) > $(ABSTRACT_AR_BAD_DIR)/pin_moved.lef
	@! cmp -s $(ABSTRACT_AR) $(ABSTRACT_AR_BAD_DIR)/pin_moved.lef \
		|| { echo "abstract-check-l4p-lp-hs-ar-bad: the copy is unchanged"; exit 1; }
	@status=0; python3 scripts/compare_abstracts.py --table $(ABSTRACT_AR_TABLE) --size "$(ABSTRACT_AR_SIZE)" \
		$(ABSTRACT_AR_BAD_DIR)/pin_moved.lef > $(ABSTRACT_AR_BAD_DIR)/compare.log 2>&1 || status=$$?; \
	cat $(ABSTRACT_AR_BAD_DIR)/compare.log; \
	if [ $$status = 1 ] && grep -q '^compare_abstracts: FAIL pin req_valid:' $(ABSTRACT_AR_BAD_DIR)/compare.log \
			&& grep -q '^compare_abstracts: FAIL, 1 differences' $(ABSTRACT_AR_BAD_DIR)/compare.log; then \
		echo "abstract-check-l4p-lp-hs-ar-bad: the comparison failed on the moved pin req_valid, as it must"; \
	else echo "abstract-check-l4p-lp-hs-ar-bad: the comparison missed the moved pin (exit status $$status)"; exit 1; fi
