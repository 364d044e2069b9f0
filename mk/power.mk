# Power figures of A0, B0, tsu_l4 and tsu_l4p from their sign-off runs

# mk/signoff.mk sets the same folder, but this file is read first
SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_SCRIPT := scripts/power_report.py
POWER_DOC := doc/power.rst
POWER_RUNS := $(addprefix $(SIGNOFF_DIR)/,release_tsu release_tsu_b0 release_tsu_l4 release_tsu_l4p)

.PHONY: power-report

# Write the document again on every call, from the runs that stand in SIGNOFF_DIR
power-report: $(POWER_SCRIPT) $(addsuffix /report.json,$(POWER_RUNS))
	python3 $(POWER_SCRIPT) --runs $(POWER_RUNS) --out $(POWER_DOC)
