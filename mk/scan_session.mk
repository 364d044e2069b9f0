# Scan shift session after traffic, on every revision

SCAN_SESSION_DIR ?= $(BUILD)/scan_session
SCAN_SESSION_TB := tests/scan_session/tsu_scan_session_tb.sv
SCAN_SESSION_REVISIONS := a0 b0 l4 l4p l4p-lp l4p-lp-hs l4p-lp-hs-ar
SCAN_SESSION_SEEDS ?= 1 2 3 4
SCAN_SESSION_SKEWS ?= 0 1
SCAN_SESSION_SHIFT_CYCLES ?= 600
SCAN_SESSION_PERIOD_NS ?= 0.8417
SCAN_SESSION_JOBS ?= 4
SCAN_SESSION_MODELS := $(sort $(wildcard tb/models/*.sv tb_l4p_lp/models/*.sv))


scan_session_name = $(subst -,_,$(1))
scan_session_design = $(if $(filter a0,$(1)),design.json,design_$(call scan_session_name,$(1)).json)
scan_session_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join($(2)))' $(call scan_session_design,$(1)))

# Each revision's RTL list and defines come from its design description, with build/ placed in $(BUILD). Set
# SCAN_SESSION_RTL_<revision> (for example SCAN_SESSION_RTL_l4p_lp) to run the session on another RTL copy.
define scan_session_revision
SCAN_SESSION_RTL_$(call scan_session_name,$(1)) ?= $$(patsubst build/%,$$(BUILD)/%,$$(call scan_session_json,$(1),design["files"]))
SCAN_SESSION_DEFINES_$(call scan_session_name,$(1)) ?= $$(call scan_session_json,$(1),design["bench"].get("defines", []))
SCAN_SESSION_SEEDS_$(call scan_session_name,$(1)) ?= $$(SCAN_SESSION_SEEDS)
SCAN_SESSION_SHIFT_CYCLES_$(call scan_session_name,$(1)) ?= $$(SCAN_SESSION_SHIFT_CYCLES)
endef
$(foreach revision,$(SCAN_SESSION_REVISIONS),$(eval $(call scan_session_revision,$(revision))))

# Run every seed and clock skew of one revision, log each run and print one line per run. A run passes when
# the simulator exits 0 and the last line of its log is SCAN SESSION PASS. The simulator goes on after a failed
# assertion and only its exit status shows it, so the status counts as much as the pass line.
.PHONY: $(addprefix scan-session-,$(SCAN_SESSION_REVISIONS))
$(addprefix scan-session-,$(SCAN_SESSION_REVISIONS)): scan-session-%: b0-rtl
	@name=$(call scan_session_name,$*); \
	out=$(SCAN_SESSION_DIR)/$*; \
	rm -rf $$out; mkdir -p $$out; \
	printf '%s\n' $(SCAN_SESSION_RTL_$(call scan_session_name,$*)) $(SCAN_SESSION_MODELS) $(SCAN_SESSION_TB) > $$out/files.f; \
	for file in $$(cat $$out/files.f); do \
	  test -f $$file || { echo "scan-session-$*: FAIL, missing $$file" | tee $$out/results.txt; exit 1; }; \
	done; \
	echo "scan-session-$*: $(words $(SCAN_SESSION_SEEDS_$(call scan_session_name,$*))) seeds, skews $(SCAN_SESSION_SKEWS), $(SCAN_SESSION_SHIFT_CYCLES_$(call scan_session_name,$*)) shift cycles"; \
	passed=0; failed=0; : > $$out/results.txt; \
	for seed in $(SCAN_SESSION_SEEDS_$(call scan_session_name,$*)); do \
	  for skew in $(SCAN_SESSION_SKEWS); do \
	    args="+seed=$$seed +skew=$$skew +shift_cycles=$(SCAN_SESSION_SHIFT_CYCLES_$(call scan_session_name,$*)) +period_ns=$(SCAN_SESSION_PERIOD_NS)"; \
	    log=$$out/seed_$${seed}_skew_$$skew.log; \
	    start=$$(date +%s.%N); \
	    $(SIM) $(SIM_FLAGS) $(addprefix +define+,$(SCAN_SESSION_DEFINES_$(call scan_session_name,$*))) -f $$out/files.f \
	      --top tsu_scan_session_tb $$args > $$log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | sed '/^[[:space:]]*$$/d' | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "SCAN SESSION PASS" ] && ! grep -q 'SCAN SESSION FAIL' $$log; then \
	      passed=$$((passed + 1)); \
	      printf '%-13s seed %s skew %s  PASS %7.1f s\n' $* $$seed $$skew $$seconds | tee -a $$out/results.txt; \
	    else \
	      failed=$$((failed + 1)); \
	      printf '%-13s seed %s skew %s  FAIL %7.1f s  see %s\n' $* $$seed $$skew $$seconds $$log | tee -a $$out/results.txt; \
	      echo "    exit status $$status, $$(grep -c -i 'error' $$log) error lines, the first:" | tee -a $$out/results.txt; \
	      grep -i -m 1 -A 1 'error' $$log | sed 's/^/    /' | tee -a $$out/results.txt; \
	    fi; \
	  done; \
	done; \
	echo "scan-session-$*: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# every revision, at most $(SCAN_SESSION_JOBS) simulations at once
.PHONY: scan-session
scan-session: b0-rtl
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(SCAN_SESSION_JOBS) $(addprefix scan-session-,$(SCAN_SESSION_REVISIONS)); status=$$?; \
	echo "scan-session: summary"; \
	for revision in $(SCAN_SESSION_REVISIONS); do \
	  test -f $(SCAN_SESSION_DIR)/$$revision/results.txt || { echo "$$revision: no results"; status=1; continue; }; \
	  grep ' PASS \| FAIL ' $(SCAN_SESSION_DIR)/$$revision/results.txt; \
	  grep -q ' PASS ' $(SCAN_SESSION_DIR)/$$revision/results.txt || status=1; \
	  ! grep -q ' FAIL ' $(SCAN_SESSION_DIR)/$$revision/results.txt || status=1; \
	done; \
	echo "scan-session: $$(cat $(SCAN_SESSION_DIR)/*/results.txt | grep -c ' PASS ') passed, \
	$$(cat $(SCAN_SESSION_DIR)/*/results.txt | grep -c ' FAIL ') failed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Bad input: tsu_l4p_lp with its lookup assertions live in shift, as before they were turned off there. The target
# passes only if the session then fails on a_held_misses.
SCAN_SESSION_BAD_DIR := $(BUILD)/scan_session_bad

.PHONY: scan-session-bad
scan-session-bad: b0-rtl
	@rm -rf $(SCAN_SESSION_BAD_DIR); mkdir -p $(SCAN_SESSION_BAD_DIR)/rtl
	@cp rtl/l4p_lp/tsu_lookup.sv $(SCAN_SESSION_BAD_DIR)/rtl/
	@sed -i 's/disable iff (reset || scan_en)/disable iff (reset)/' $(SCAN_SESSION_BAD_DIR)/rtl/tsu_lookup.sv
	@! grep -q 'reset || scan_en' $(SCAN_SESSION_BAD_DIR)/rtl/tsu_lookup.sv || { echo "scan-session-bad: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory scan-session-l4p-lp SCAN_SESSION_DIR=$(SCAN_SESSION_BAD_DIR)/run \
	    SCAN_SESSION_RTL_l4p_lp="$(patsubst rtl/l4p_lp/tsu_lookup.sv,$(SCAN_SESSION_BAD_DIR)/rtl/tsu_lookup.sv,$(SCAN_SESSION_RTL_l4p_lp))" \
	    > $(SCAN_SESSION_BAD_DIR)/make.log 2>&1; then \
	  echo "scan-session-bad: FAIL, the session passed with the lookup assertions live in shift"; exit 1; \
	fi; \
	if ! grep -q 'a_held_misses' $(SCAN_SESSION_BAD_DIR)/run/l4p-lp/*.log; then \
	  echo "scan-session-bad: FAIL, the session failed, but not on a_held_misses"; exit 1; \
	fi; \
	echo "scan-session-bad: the session fails on a_held_misses with the lookup assertions live in shift:"; \
	grep ' FAIL ' $(SCAN_SESSION_BAD_DIR)/run/l4p-lp/results.txt | head -n 3
