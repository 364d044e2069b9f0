# scan_en timing in shift mode on the final layouts

SCAN_EN_DIR := $(BUILD)/scan_en
SCAN_EN_SDC := constraints/tsu_shift.sdc
SCAN_EN_REVISIONS := a0 b0 l4 l4p l4p-lp l4p-lp-hs l4p-lp-hs-ar
SCAN_EN_SECONDS := 900

# Layout folder of each revision
SCAN_EN_LAYOUT_a0 = $(FLOW_DIR)/final
SCAN_EN_LAYOUT_b0 = $(B0_FLOW)
SCAN_EN_LAYOUT_l4 = $(L4_FLOW_DIR)/final
SCAN_EN_LAYOUT_l4p = $(L4P_FLOW_DIR)/final
SCAN_EN_LAYOUT_l4p-lp = $(L4P_LP_FLOW_DIR)/final
SCAN_EN_LAYOUT_l4p-lp-hs = $(L4P_LP_HS_FLOW_DIR)/final
SCAN_EN_LAYOUT_l4p-lp-hs-ar = $(L4P_LP_HS_AR_FLOW_DIR)/final

# Views as the other checks read them
# Parasitics are extracted from the DEF unless SCAN_EN_SPEF names a file, such as the one that sign-off wrote;
# SCAN_EN_SPEF_FF names the fast corner's, and without it the fast corner reads SCAN_EN_SPEF too.
SCAN_EN_LEF = $(filter-out --lef,$(IMAGES_LEF))
SCAN_EN_SPEF ?=
SCAN_EN_SPEF_FF ?=

# Run the check at one corner: layout DEF, constraints, output folder, corner, parasitics
# The log keeps the timer's warnings, and only the check's own lines are shown.
define scan_en_corner
	@bash -o pipefail -c 'SCAN_EN_DEF=$(1) SCAN_EN_SDC=$(2) SCAN_EN_OUT=$(3) SCAN_EN_CORNER=$(4) SCAN_EN_SPEF="$(5)" \
		SCAN_EN_LEF="$(SCAN_EN_LEF)" SCAN_EN_LIBS="$(call views_libraries,$(4))" \
		SCAN_EN_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules timeout $(SCAN_EN_SECONDS) \
		openroad -threads 4 -no_init -no_splash -exit scripts/scan_en_timing.tcl 2>&1 \
		| tee $(3)/scan_en_timing_$(4).log | grep --line-buffered "^scan_en_timing\|^SCAN_EN_TIMING\|ERROR"'
endef

# Run the check at the slow corner, which extracts the parasitics unless they are given, and then at the fast one
# The layout is not a prerequisite, so that the check never starts the flow, and the script fails without it.
define scan_en_run
	@mkdir -p $(3)
	@rm -f $(3)/scan_en_timing_*
	@echo "scan-en-timing: $(1) with $(2)"
	$(call scan_en_corner,$(1),$(2),$(3),SS,$(SCAN_EN_SPEF))
	$(call scan_en_corner,$(1),$(2),$(3),FF,$(or $(SCAN_EN_SPEF_FF),$(SCAN_EN_SPEF),$(3)/tsu.spef))
	@cat $(3)/scan_en_timing_SS.txt $(3)/scan_en_timing_FF.txt
endef

.PHONY: scan-en-timing scan-en-timing-bad $(SCAN_EN_REVISIONS:%=scan-en-timing-%)
scan-en-timing: $(SCAN_EN_REVISIONS:%=scan-en-timing-%)

$(foreach revision,$(SCAN_EN_REVISIONS),$(eval scan-en-timing-$(revision): ; \
	$$(call scan_en_run,$$(SCAN_EN_LAYOUT_$(revision))/tsu.def,$(SCAN_EN_SDC),$(SCAN_EN_DIR)/$(revision))))

# Show that the check fails on A0 with the old shift constraints, which hold scan_en at 1
SCAN_EN_BAD_DIR := $(SCAN_EN_DIR)/bad
scan-en-timing-bad:
	@mkdir -p $(SCAN_EN_BAD_DIR)
	sed '/^set_case_analysis 1 \[get_ports scan_mode\]/a set_case_analysis 1 [get_ports scan_en]' $(SCAN_EN_SDC) \
		> $(SCAN_EN_BAD_DIR)/tsu_shift_held.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(SCAN_EN_BAD_DIR)/tsu_shift_held.sdc \
		|| { echo "scan-en-timing-bad: the copy does not hold scan_en"; exit 1; }
	@status=0; $(MAKE) --no-print-directory scan-en-timing-bad-run || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^SCAN_EN_TIMING FAIL ' $(SCAN_EN_BAD_DIR)/scan_en_timing_SS.log; then \
		echo "scan-en-timing-bad: the check failed with scan_en held at 1, as it must"; \
	else echo "scan-en-timing-bad: the check did not fail (exit status $$status)"; exit 1; fi

.PHONY: scan-en-timing-bad-run
scan-en-timing-bad-run:
	$(call scan_en_run,$(SCAN_EN_LAYOUT_a0)/tsu.def,$(SCAN_EN_BAD_DIR)/tsu_shift_held.sdc,$(SCAN_EN_BAD_DIR))
