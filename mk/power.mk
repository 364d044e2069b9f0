# Power figures of A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs and tsu_l4p_lp_hs_ar from their sign-off runs

# mk/signoff.mk sets the same folder, but this file is read first
SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_SCRIPT := scripts/power_report.py
POWER_DOC ?= doc/power.rst

# Every revision listed here must have its run in SIGNOFF_DIR
POWER_REVISIONS ?= tsu tsu_b0 tsu_l4 tsu_l4p tsu_l4p_lp tsu_l4p_lp_hs tsu_l4p_lp_hs_ar
POWER_RUNS := $(addprefix $(SIGNOFF_DIR)/release_,$(POWER_REVISIONS))

# --partial lets a trial run without the ir check stand in, with POWER_DOC pointed outside doc/
POWER_OPTIONS ?=

.PHONY: power-report

# Write the document again on every call, from the runs that stand in SIGNOFF_DIR
power-report: $(POWER_SCRIPT) $(addsuffix /report.json,$(POWER_RUNS))
	python3 $(POWER_SCRIPT) --revisions $(POWER_REVISIONS) --runs $(POWER_RUNS) --out $(POWER_DOC) $(POWER_OPTIONS)
