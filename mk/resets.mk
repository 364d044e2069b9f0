# Port behaviour in reset, on every revision

RESET_PORTS_DIR ?= $(BUILD)/reset_ports
RESET_PORTS_TB := tests/resets/tsu_reset_ports_tb.sv
RESET_PORTS_TOP := tsu_reset_ports_tb
RESET_PORTS_MODELS := $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard tb_l4p_lp/models/*.sv))
RESET_PORTS_SEED ?= 1
RESET_PORTS_TRIALS ?= 24
RESET_PORTS_PERIOD_NS ?= 0.8417
RESET_PORTS_SECONDS ?= 1800
RESET_PORTS_JOBS ?= 4
RESET_PORTS_REVISIONS := a0 b0 l4 l4p l4p-lp l4p-lp-hs l4p-lp-hs-ar

RESET_PORTS_DESIGN_a0 := design.json
RESET_PORTS_DESIGN_b0 := design_b0.json
RESET_PORTS_DESIGN_l4 := design_l4.json
RESET_PORTS_DESIGN_l4p := design_l4p.json
RESET_PORTS_DESIGN_l4p-lp := design_l4p_lp.json
RESET_PORTS_DESIGN_l4p-lp-hs := design_l4p_lp_hs.json
RESET_PORTS_DESIGN_l4p-lp-hs-ar := design_l4p_lp_hs_ar.json

# RTL files and defines of a design file, with build/ mapped to the build folder
reset_ports_files = $(shell python3 -c 'import json, sys; \
  print(" ".join("$(BUILD)/" + name[6:] if name.startswith("build/") else name for name in json.load(open("$(1)"))["files"]))')
reset_ports_defines = $(shell python3 -c 'import json; design = json.load(open("$(1)")); \
  print(" ".join(sorted(set(design.get("defines", []) + design["bench"].get("defines", [])))))')

# The RTL list of a revision can be replaced, for example with RESET_PORTS_RTL_a0="copy/tsu_pkg.sv ...".
$(foreach rev,$(RESET_PORTS_REVISIONS),$(eval RESET_PORTS_RTL_$(rev) ?= $$(call reset_ports_files,$(RESET_PORTS_DESIGN_$(rev)))))
$(foreach rev,$(RESET_PORTS_REVISIONS),$(eval RESET_PORTS_DEFINES_$(rev) ?= $$(call reset_ports_defines,$(RESET_PORTS_DESIGN_$(rev)))))

# Run revision $(1) and write its log, then print its PASS or FAIL line and leave the verdict in a file.
# Output goes through $(2): "cat" to show the run as it goes, or "cat > /dev/null" to keep it quiet.
# A run passes only if it starts, exits 0 and ends with RESET PORTS PASS.
define reset_ports_run
	@rm -rf $(RESET_PORTS_DIR)/$(1); mkdir -p $(RESET_PORTS_DIR)/$(1)
	@printf '%s\n' $(RESET_PORTS_RTL_$(1)) $(RESET_PORTS_MODELS) $(RESET_PORTS_TB) > $(RESET_PORTS_DIR)/$(1)/files.f
	@echo "reset-ports: $(1) running, log in $(RESET_PORTS_DIR)/$(1)/sim.log"
	@dir=$(RESET_PORTS_DIR)/$(1); log=$$dir/sim.log; missing=""; \
	for file in $$(cat $$dir/files.f); do [ -f $$file ] || missing="$$missing $$file"; done; \
	start=$$(date +%s.%N); \
	if [ -n "$$missing" ]; then \
	  echo "reset-ports: $(1) cannot start, missing:$$missing" | tee $$log; status=1; \
	else \
	  { timeout $(RESET_PORTS_SECONDS) $(SIM) $(SIM_FLAGS) $(addprefix +define+,$(RESET_PORTS_DEFINES_$(1))) \
	      -f $$dir/files.f --top $(RESET_PORTS_TOP) +seed=$(RESET_PORTS_SEED) +trials=$(RESET_PORTS_TRIALS) \
	      +period_ns=$(RESET_PORTS_PERIOD_NS) 2>&1; echo $$? > $$dir/status; } | tee $$log | $(2); \
	  status=$$(cat $$dir/status); \
	fi; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(tail -n 1 $$log); \
	if [ "$$status" = 0 ] && [ "$$last" = "RESET PORTS PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo $$verdict > $$dir/verdict; \
	printf 'reset-ports: %-14s %s %6.1f s  %s FAULT lines, exit %s\n' $(1) $$verdict $$seconds \
	  "$$(grep -c '^ERROR: .*FAULT' $$log)" "$$status"; \
	[ $$verdict = PASS ]
endef

RESET_PORTS_QUIET := $(addprefix reset-ports-quiet-,$(RESET_PORTS_REVISIONS))
RESET_PORTS_ONE := $(addprefix reset-ports-,$(RESET_PORTS_REVISIONS))

.PHONY: reset-ports $(RESET_PORTS_ONE) $(RESET_PORTS_QUIET)

# one revision, shown as it runs
$(RESET_PORTS_ONE): reset-ports-%:
	@[ "$*" = a0 ] || $(MAKE) --no-print-directory b0-rtl
	$(call reset_ports_run,$*,cat)

# one revision, quiet, for the run of all seven
$(RESET_PORTS_QUIET): reset-ports-quiet-%:
	$(call reset_ports_run,$*,cat > /dev/null)

# every revision, RESET_PORTS_JOBS at a time, then one line each
reset-ports:
	@$(MAKE) --no-print-directory b0-rtl
	@for rev in $(RESET_PORTS_REVISIONS); do rm -f $(RESET_PORTS_DIR)/$$rev/verdict; done
	@$(MAKE) --no-print-directory -k -j$(RESET_PORTS_JOBS) $(RESET_PORTS_QUIET) || true
	@failed=0; \
	for rev in $(RESET_PORTS_REVISIONS); do \
	  verdict=$$(cat $(RESET_PORTS_DIR)/$$rev/verdict 2>/dev/null || echo FAIL); \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf 'reset-ports: %-14s %s\n' $$rev $$verdict; \
	done; \
	echo "reset-ports: $$failed of $(words $(RESET_PORTS_REVISIONS)) revisions failed"; \
	[ $$failed -eq 0 ]

# Bad inputs, each a copy of A0's RTL edited by one sed expression. The test must fail on each and report faults.
#   close: both domains' ports close only with the domain's own reset, as before close was added
#   open: close falls with the synchronizer's output, ahead of the core reset (mutant 8 of A0's sign-off run)
RESET_PORTS_BAD_DIR := $(BUILD)/reset_ports_bad
RESET_PORTS_A0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_PORTS_BAD_FILE_close := tsu.sv
RESET_PORTS_BAD_EDIT_close := s/\.TRAIL([12])/.TRAIL(0)/
RESET_PORTS_BAD_FILE_open := tsu_reset_sync.sv
RESET_PORTS_BAD_EDIT_open := s/assign open_n = second_stage_n & (&trail_n);/assign open_n = second_stage_n;/

.PHONY: reset-ports-bad reset-ports-bad-close reset-ports-bad-open
reset-ports-bad: reset-ports-bad-close .WAIT reset-ports-bad-open

reset-ports-bad-close reset-ports-bad-open: reset-ports-bad-%:
	@rm -rf $(RESET_PORTS_BAD_DIR)/$*; mkdir -p $(RESET_PORTS_BAD_DIR)/$*/rtl
	@cp $(RESET_PORTS_A0_RTL) $(RESET_PORTS_BAD_DIR)/$*/rtl/
	@sed -i '$(RESET_PORTS_BAD_EDIT_$*)' $(RESET_PORTS_BAD_DIR)/$*/rtl/$(RESET_PORTS_BAD_FILE_$*)
	@if cmp -s $(RESET_PORTS_BAD_DIR)/$*/rtl/$(RESET_PORTS_BAD_FILE_$*) rtl/$(RESET_PORTS_BAD_FILE_$*); then \
	  echo "reset-ports-bad-$*: the edit did not apply"; exit 1; fi
	@if $(MAKE) --no-print-directory reset-ports-a0 RESET_PORTS_DIR=$(RESET_PORTS_BAD_DIR)/$*/run \
	    RESET_PORTS_RTL_a0="$(addprefix $(RESET_PORTS_BAD_DIR)/$*/rtl/,$(notdir $(RESET_PORTS_A0_RTL)))" \
	    > $(RESET_PORTS_BAD_DIR)/$*/make.log 2>&1; then \
	  echo "reset-ports-bad-$*: FAIL, the test passed on the bad copy"; exit 1; \
	fi; \
	faults=$$(grep -c 'FAULT' $(RESET_PORTS_BAD_DIR)/$*/run/a0/sim.log); \
	if [ "$$faults" -eq 0 ]; then echo "reset-ports-bad-$*: FAIL, the test failed but reported no fault"; exit 1; fi; \
	echo "reset-ports-bad-$*: the test fails on the bad copy with $$faults FAULT lines, for example:"; \
	grep -m 2 'FAULT' $(RESET_PORTS_BAD_DIR)/$*/run/a0/sim.log | cut -c1-200
