# Continuous integration gate

include tools/equiv.mk

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_B0_CHECKS ?= lock,design,bench
CI_FUNCTION_L4P_CHECKS ?= lock,design,bench,coverage,mutants
CI_FUNCTION_L4P_LP_CHECKS ?= lock,design,bench
CI_FUNCTION_L4P_LP_HS_CHECKS ?= lock,design,bench
CI_THREADS := 8
CI_DIR = $(BUILD)/ci
CI_BAD_DIR ?= /var/cache/kemnay-tsu/ci/bad

.PHONY: ci ci-function ci-function-b0 ci-function-l4p ci-function-l4p-lp ci-function-l4p-lp-hs ci-early check-placed \
	check-placed-bad

# Run one step of the gate, timed, and stop the gate when it fails
define ci_step
	@echo "ci: step $(1) started"
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory $(2) || status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status = 0 ]; then result=passed; else result=FAILED; fi; \
	printf '%-16s %6d s  %s\n' $(1) $$seconds $$result >> $(CI_DIR)/times.txt; \
	echo "ci: step $(1) $$result in $$seconds s"; \
	if [ $$status != 0 ]; then cat $(CI_DIR)/times.txt; exit 1; fi
endef

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	$(call ci_step,function,ci-function)
	$(call ci_step,function-b0,ci-function-b0)
	$(call ci_step,function-l4p,ci-function-l4p)
	$(call ci_step,premise-l4p,bench-l4p-premise)
	$(call ci_step,function-l4p-lp,ci-function-l4p-lp)
	$(call ci_step,compare-l4p-lp,compare-l4p-lp)
	$(call ci_step,function-l4p-lp-hs,ci-function-l4p-lp-hs)
	$(call ci_step,compare-l4p-lp-hs,compare-l4p-lp-hs)
	$(call ci_step,place,place FLOW_THREADS=$(CI_THREADS))
	$(call ci_step,check-placed,check-placed)
	$(call ci_step,early,ci-early)
	$(call ci_step,floorplan,check-floorplan FLOW_THREADS=$(CI_THREADS))
	$(call ci_step,equivalence,equiv EQUIV_STAGE=place EQUIV_THREADS=$(CI_THREADS))
	@echo "ci: all steps passed"
	@cat $(CI_DIR)/times.txt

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
	$(call signoff_gate,function,--only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_function)

# The patched B0 RTL and its testbench runs, from the sources alone
ci-function-b0: b0-rtl
	$(call signoff_gate,function-b0,--only $(CI_FUNCTION_B0_CHECKS) --out $(BUILD)/signoff/ci_function_b0,signoff/tsu_b0.toml)

# The derivative tsu_l4p: its RTL on the B0 files, its own bench, coverage and mutants
ci-function-l4p: b0-rtl
	$(call signoff_gate,function-l4p,--only $(CI_FUNCTION_L4P_CHECKS) --out $(BUILD)/signoff/ci_function_l4p,signoff/tsu_l4p.toml)

# The derivative tsu_l4p_lp: its RTL and tsu_l4p's bench
ci-function-l4p-lp: b0-rtl
	$(call signoff_gate,function-l4p-lp,--only $(CI_FUNCTION_L4P_LP_CHECKS) --out $(BUILD)/signoff/ci_function_l4p_lp,signoff/tsu_l4p_lp.toml)

# The speed grade tsu_l4p_lp_hs: its RTL and tsu_l4p's bench
ci-function-l4p-lp-hs: b0-rtl
	$(call signoff_gate,function-l4p-lp-hs,--only $(CI_FUNCTION_L4P_LP_HS_CHECKS) --out $(BUILD)/signoff/ci_function_l4p_lp_hs,signoff/tsu_l4p_lp_hs.toml)

ci-early:
	$(call signoff_gate,early,--early $(FLOW_DIR)/place/tsu.def --out $(BUILD)/signoff/ci_early)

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
