# Continuous integration gate

include tools/equiv.mk

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_B0_CHECKS ?= lock,design,bench
CI_FUNCTION_L4P_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_L4P_LP_CHECKS ?= lock,design,bench
CI_FUNCTION_L4P_LP_HS_CHECKS ?= lock,design,bench
CI_FUNCTION_L4P_LP_HS_AR_CHECKS ?= lock,design
CI_THREADS := 8
CI_SIGNOFF_JOBS ?= 4
CI_DIR = $(BUILD)/ci
CI_BAD_DIR ?= /var/cache/kemnay-tsu/ci/bad

.PHONY: ci ci-function ci-function-b0 ci-function-l4p ci-function-l4p-lp ci-function-l4p-lp-hs \
	ci-function-l4p-lp-hs-ar ci-early check-placed check-placed-bad

# Run one step of the gate, timed, and record its result
# A step that fails does not stop the others that run beside it. The gate reads the results afterwards.
define ci_step
	@echo "ci: step $(1) started"
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory $(2) || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status = 0 ]; then result=passed; else result=FAILED; fi; \
	printf '%-22s %6d s  %s\n' $(1) $$seconds $$result >> $(CI_DIR)/times.txt; \
	echo "ci: step $(1) $$result in $$seconds s"
endef

# Stop the gate unless every named step left a time and passed
define ci_verdict
	@failed=0; for step in $(1); do \
		result=$$(awk -v step=$$step '$$1 == step { print $$NF }' $(CI_DIR)/times.txt); \
		if [ "$$result" != passed ]; then echo "ci: step $$step $${result:-left no time}"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed != 0 ]; then cat $(CI_DIR)/times.txt; echo "ci: $$failed steps did not pass"; exit 1; fi
endef

# The function steps run side by side in four lanes, each with its share of the 15 processors: the sign-off runs
# take CI_SIGNOFF_JOBS, and the comparisons three simulations each on processors of their own. A0's placement waits
# for every lane, because it takes eight processors and writes build/tsu, where A0's sign-off configuration names
# its synthesis netlist. The checks of the placed block then run side by side. The B0 RTL, which most steps read,
# is built first.
CI_STEPS := function function-l4p premise-l4p function-l4p-lp-hs compare-l4p-lp-hs compare-l4p-lp-hs-ar \
	compare-l4p-lp port-resets scan-session function-b0 function-l4p-lp function-l4p-lp-hs-ar place check-placed early \
	floorplan equivalence

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	@date +%s > $(CI_DIR)/start.txt
	$(call ci_step,b0-rtl,b0-rtl)
	$(call ci_verdict,b0-rtl)
	$(MAKE) --no-print-directory -j 4 --output-sync=target $(CI_STEPS:%=ci-step-%)
	$(call ci_verdict,$(CI_STEPS))
	@cat $(CI_DIR)/times.txt
	@echo "ci: all steps passed in $$(( $$(date +%s) - $$(cat $(CI_DIR)/start.txt) )) s"

.PHONY: $(CI_STEPS:%=ci-step-%)
$(CI_STEPS:%=ci-step-%): ci-step-%:
	$(call ci_step,$*,$(CI_MAKE_$*))

# lane of A0: 5 processors
CI_MAKE_function := ci-function CI_SIGNOFF_JOBS=5

# lane of tsu_l4p: 4 processors
CI_MAKE_function-l4p := ci-function-l4p CI_SIGNOFF_JOBS=4
CI_MAKE_premise-l4p := bench-l4p-premise
ci-step-premise-l4p: ci-step-function-l4p

# lane of the speed grade, the port comparisons and the reset and scan session tests: 3 processors
CI_MAKE_function-l4p-lp-hs := ci-function-l4p-lp-hs CI_SIGNOFF_JOBS=3
CI_MAKE_compare-l4p-lp-hs := compare-l4p-lp-hs COMPARE_JOBS=3 COMPARE_CPU_OFFSET=12
CI_MAKE_compare-l4p-lp-hs-ar := compare-l4p-lp-hs-ar COMPARE_JOBS=3 COMPARE_CPU_OFFSET=12
CI_MAKE_compare-l4p-lp := compare-l4p-lp COMPARE_JOBS=3 COMPARE_CPU_OFFSET=12
ci-step-compare-l4p-lp-hs: ci-step-function-l4p-lp-hs
ci-step-compare-l4p-lp-hs-ar: ci-step-compare-l4p-lp-hs
ci-step-compare-l4p-lp: ci-step-compare-l4p-lp-hs-ar

# ports in reset and a scan shift session on all seven revisions, each with its bad input, in the same lane
CI_MAKE_port-resets := reset-ports reset-ports-bad RESET_PORTS_JOBS=3
CI_MAKE_scan-session := scan-session scan-session-bad SCAN_SESSION_JOBS=3
ci-step-port-resets: ci-step-compare-l4p-lp
ci-step-scan-session: ci-step-port-resets

# lane of B0, tsu_l4p_lp and tsu_l4p_lp_hs_ar: 3 processors
CI_MAKE_function-b0 := ci-function-b0 CI_SIGNOFF_JOBS=3
CI_MAKE_function-l4p-lp := ci-function-l4p-lp CI_SIGNOFF_JOBS=3
CI_MAKE_function-l4p-lp-hs-ar := ci-function-l4p-lp-hs-ar CI_SIGNOFF_JOBS=3
ci-step-function-l4p-lp: ci-step-function-b0
ci-step-function-l4p-lp-hs-ar: ci-step-function-l4p-lp

# A0's placement and the checks of the placed block, beside each other
CI_MAKE_place := place FLOW_THREADS=$(CI_THREADS)
CI_MAKE_check-placed := check-placed CI_THREADS=4
CI_MAKE_early := ci-early CI_SIGNOFF_JOBS=4
CI_MAKE_floorplan := check-floorplan FLOW_THREADS=$(CI_THREADS)
CI_MAKE_equivalence := equiv EQUIV_STAGE=place EQUIV_THREADS=4
ci-step-place: ci-step-function ci-step-premise-l4p ci-step-scan-session ci-step-function-l4p-lp-hs-ar
ci-step-check-placed ci-step-early ci-step-floorplan ci-step-equivalence: ci-step-place

# Run the sign-off command and accept only a partial or full pass
# The exit status goes through a file because the output is shown while it runs.
# Arguments: step name, options, and the configuration (A0's by default)
define signoff_gate
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/$(1).status
	@( signoff run $(or $(3),signoff/tsu.toml) $(2); echo $$? > $(CI_DIR)/$(1).status ) 2>&1 | tee $(CI_DIR)/$(1).log
	@status=$$(cat $(CI_DIR)/$(1).status 2>/dev/null || echo missing); verdict=$$(tail -n 1 $(CI_DIR)/$(1).log); \
	case "$$status $$verdict" in \
	"0 SIGNOFF PASS"* | "0 SIGNOFF PARTIAL"*) echo "ci: $(1) ended with $$verdict" ;; \
	*) echo "ci: $(1) FAILED (exit status $$status, last line '$$verdict')"; exit 1 ;; \
	esac
endef

ci-function:
	$(call signoff_gate,function,--only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function)

# The patched B0 RTL and its testbench runs, from the sources alone
ci-function-b0: b0-rtl
	$(call signoff_gate,function-b0,--only $(CI_FUNCTION_B0_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_b0,signoff/tsu_b0.toml)

# The derivative tsu_l4p: its RTL on the B0 files, its own bench, coverage and mutants
ci-function-l4p: b0-rtl
	$(call signoff_gate,function-l4p,--only $(CI_FUNCTION_L4P_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_l4p,signoff/tsu_l4p.toml)

# The derivative tsu_l4p_lp: its RTL and tsu_l4p's bench
ci-function-l4p-lp: b0-rtl
	$(call signoff_gate,function-l4p-lp,--only $(CI_FUNCTION_L4P_LP_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_l4p_lp,signoff/tsu_l4p_lp.toml)

# The speed grade tsu_l4p_lp_hs: its RTL and tsu_l4p's bench
ci-function-l4p-lp-hs: b0-rtl
	$(call signoff_gate,function-l4p-lp-hs,--only $(CI_FUNCTION_L4P_LP_HS_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_l4p_lp_hs,signoff/tsu_l4p_lp_hs.toml)

# tsu_l4p_lp_hs_ar: the speed grade's RTL files, so its bench is the speed grade's step
ci-function-l4p-lp-hs-ar: b0-rtl
	$(call signoff_gate,function-l4p-lp-hs-ar,--only $(CI_FUNCTION_L4P_LP_HS_AR_CHECKS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function_l4p_lp_hs_ar,signoff/tsu_l4p_lp_hs_ar.toml)

ci-early:
	$(call signoff_gate,early,--early $(FLOW_DIR)/place/tsu.def -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_early)

# Macros, supply pins and power grid of the placed block
check-placed:
	PLACED_DEF=$(FLOW_DIR)/place/tsu.def openroad -threads $(CI_THREADS) -no_init -no_splash -exit \
		scripts/check_placed.tcl

# Show that the placement check fails on a moved macro and on an open supply pin
check-placed-bad:
	@mkdir -p $(CI_BAD_DIR)
	@sed -E '0,/fakeram_256x64 \+ (FIXED|FIRM|PLACED) \( -?[0-9]+ -?[0-9]+ \)/s//fakeram_256x64 + \1 ( 1000 1000 )/' \
		$(FLOW_DIR)/place/tsu.def > $(CI_BAD_DIR)/macro_moved.def
	@sed -E '0,/\( PIN VDD \) \( [^ ]+ VDD \)/s//( PIN VDD )/' $(FLOW_DIR)/place/tsu.def > $(CI_BAD_DIR)/supply_open.def
	@for case in "macro_moved:FAIL  every macro inside the core" "supply_open:FAIL  [0-9]* supply pins off VDD or VSS"; do \
		name=$${case%%:*}; expected=$${case#*:}; \
		cmp -s $(FLOW_DIR)/place/tsu.def $(CI_BAD_DIR)/$$name.def && { echo "ci: $$name is no different"; exit 1; }; \
		echo "ci: checking the bad copy $$name"; \
		status=0; PLACED_DEF=$(CI_BAD_DIR)/$$name.def openroad -threads $(CI_THREADS) -no_init -no_splash -exit \
			scripts/check_placed.tcl > $(CI_BAD_DIR)/$$name.log 2>&1 || status=$$?; \
		grep '^check_placed: ' $(CI_BAD_DIR)/$$name.log; \
		if [ $$status = 0 ] || ! grep -q "$$expected" $(CI_BAD_DIR)/$$name.log; then \
			echo "ci: the placement check missed $$name"; exit 1; \
		fi; \
	done
	@echo "ci: the placement check failed on both bad copies"
