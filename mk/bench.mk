# Testbench runs

BENCH_DIR := $(BUILD)/bench
BENCH_RTL := rtl/tsu_pkg.sv $(filter-out rtl/tsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/tsu_ref_pkg.sv tb/tsu_tb.sv
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
BENCH_PERIOD_NS := 0.8417
BENCH_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=directed test=commit \
  test=registers test=conflict test=reset_core test=reset_axi test=reset_both test=model_cases \
  test=backpressure
BENCH_LANE_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=conflict
VERILATOR ?= verilator
BENCH_THREADS ?= 4

# Run each entry of $(2) with the command $(1), log into $(3), and print one line per run.
# A run passes when it exits 0 and its last line is BENCH PASS. Lines starting with "- " are
# Verilator's own closing report and are skipped.
define bench_loop
	@mkdir -p $(3)
	@passed=0; failed=0; \
	for run in $(2); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(3)/$$(echo $$run | tr '=,' '__').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-44s PASS %6.2f s  %s\n' "$$args" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf '%-44s FAIL %6.2f s  see %s\n' "$$args" $$seconds $$log; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# The list is written on every call, so that a changed file set never runs a stale list.
.PHONY: $(BENCH_DIR)/files.f
$(BENCH_DIR)/files.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@

# every run in the simulator
.PHONY: bench
bench: $(BENCH_DIR)/files.f
	$(call bench_loop,$(SIM) $(SIM_FLAGS) -f $(BENCH_DIR)/files.f --top tsu_tb,$(BENCH_RUNS),$(BENCH_DIR)/sim)

# every run in Verilator, built and run as the sign-off bench step does
$(BENCH_DIR)/verilator/tsu_tb: $(BENCH_FILES)
	@mkdir -p $(@D)
	@echo "bench: building with Verilator"
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module tsu_tb \
	  -Mdir $(@D) -o tsu_tb $(BENCH_FILES) > $(@D)/build.log 2>&1 || (tail -n 20 $(@D)/build.log; exit 1)

.PHONY: bench-verilator
bench-verilator: $(BENCH_DIR)/verilator/tsu_tb
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory bench-verilator-runs; status=$$?; \
	echo "bench: Verilator runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$status

.PHONY: bench-verilator-runs
bench-verilator-runs:
	$(call bench_loop,$(BENCH_DIR)/verilator/tsu_tb,$(BENCH_RUNS),$(BENCH_DIR)/verilator/logs)

# workload, random and conflict runs at the lane counts other than the default three
.PHONY: bench-lanes
bench-lanes: $(BENCH_DIR)/files.f
	@echo "bench: two lanes"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) +define+TSU_LANES=2 -f $(BENCH_DIR)/files.f --top tsu_tb,$(BENCH_LANE_RUNS),$(BENCH_DIR)/lanes2)
	@echo "bench: four lanes"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) +define+TSU_LANES=4 -f $(BENCH_DIR)/files.f --top tsu_tb,$(BENCH_LANE_RUNS),$(BENCH_DIR)/lanes4)

# every run against the revision B0 RTL, with the testbench switched to B0
BENCH_B0_DIR := $(BENCH_DIR)/b0

.PHONY: bench-b0
bench-b0:
	@$(MAKE) --no-print-directory b0-rtl
	@mkdir -p $(BENCH_B0_DIR)
	@cat $(BUILD)/b0/files.f > $(BENCH_B0_DIR)/files.f
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_TB) >> $(BENCH_B0_DIR)/files.f
	@echo "bench: revision B0"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) +define+TSU_B0 -f $(BENCH_B0_DIR)/files.f --top tsu_tb,$(BENCH_RUNS),$(BENCH_B0_DIR)/sim)

# tsu_l4p: every run in the simulator with a check bound into the issue stage that no reuse clear names a needed
# slot of the probe in issue. That is the premise of the proof of mutant 27. The bind stays out of the design's
# bench files, because the sign-off command also runs the bench on netlists, where the bound signals are gone.
PREMISE_DIR := $(BUILD)/l4p_premise
PREMISE_BIND ?= tb_l4p/reuse_clear_premise.sv
PREMISE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p.json"))["files"]))')
PREMISE_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p.json"))["bench"]["files"]))')
PREMISE_DEFINES := $(shell python3 -c 'import json; design = json.load(open("design_l4p.json")); \
  print(" ".join(sorted(set(design["defines"] + design["bench"]["defines"]))))')

.PHONY: $(PREMISE_DIR)/files.f
$(PREMISE_DIR)/files.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(PREMISE_RTL) $(BENCH_MODELS) $(PREMISE_TB) $(PREMISE_BIND) > $@

.PHONY: bench-l4p-premise
bench-l4p-premise: b0-rtl $(PREMISE_DIR)/files.f
	@rm -rf $(PREMISE_DIR)/sim
	$(call bench_loop,$(SIM) $(SIM_FLAGS) $(addprefix +define+,$(PREMISE_DEFINES)) -f $(PREMISE_DIR)/files.f --top tsu_l4p_tb,$(BENCH_RUNS),$(PREMISE_DIR)/sim)
	@cat $(PREMISE_DIR)/sim/*.log | awk '/^- reuse clear premise:/ { runs++; checked += $$5; holding += $$8 } \
	  END { printf "bench-l4p-premise: %d runs counted, %d clears checked, %d while the probe stalls or holds\n", \
	        runs, checked, holding; exit !(runs == $(words $(BENCH_RUNS)) && checked > 0 && holding > 0) }' || \
	  { echo "bench-l4p-premise: FAIL, a run printed no count, or no clear was checked while a probe stalls or holds"; \
	    exit 1; }

# tsu_l4p_lp: the same premise check, bound into the derivative's gated issue stage, which keeps the bound names
PREMISE_LP_DIR := $(BUILD)/l4p_lp_premise
PREMISE_LP_BIND ?= tb_l4p/reuse_clear_premise.sv
PREMISE_LP_MODELS := $(BENCH_MODELS) $(sort $(wildcard tb_l4p_lp/models/*.sv))
PREMISE_LP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p_lp.json"))["files"]))')
PREMISE_LP_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p_lp.json"))["bench"]["files"]))')
PREMISE_LP_TOP := $(shell python3 -c 'import json; print(json.load(open("design_l4p_lp.json"))["bench"]["top"])')
PREMISE_LP_DEFINES := $(shell python3 -c 'import json; design = json.load(open("design_l4p_lp.json")); \
  print(" ".join(sorted(set(design["defines"] + design["bench"]["defines"]))))')

.PHONY: $(PREMISE_LP_DIR)/files.f
$(PREMISE_LP_DIR)/files.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(PREMISE_LP_RTL) $(PREMISE_LP_MODELS) $(PREMISE_LP_TB) $(PREMISE_LP_BIND) > $@

.PHONY: bench-l4p-lp-premise
bench-l4p-lp-premise: b0-rtl $(PREMISE_LP_DIR)/files.f
	@rm -rf $(PREMISE_LP_DIR)/sim
	@echo "bench-l4p-lp-premise: $(words $(BENCH_RUNS)) runs of $(PREMISE_LP_TOP) with the premise check bound"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) $(addprefix +define+,$(PREMISE_LP_DEFINES)) -f $(PREMISE_LP_DIR)/files.f --top $(PREMISE_LP_TOP),$(BENCH_RUNS),$(PREMISE_LP_DIR)/sim)
	@cat $(PREMISE_LP_DIR)/sim/*.log | awk '/^- reuse clear premise:/ { runs++; checked += $$5; holding += $$8 } \
	  END { printf "bench-l4p-lp-premise: %d runs counted, %d clears checked, %d while the probe stalls or holds\n", \
	        runs, checked, holding; exit !(runs == $(words $(BENCH_RUNS)) && checked > 0 && holding > 0) }' || \
	  { echo "bench-l4p-lp-premise: FAIL, a run printed no count, or no clear was checked while a probe stalls or holds"; \
	    exit 1; }

# tsu_l4p_lp_hs: the same premise check, bound into the speed grade's issue stage, which must keep the bound names
PREMISE_LP_HS_DIR := $(BUILD)/l4p_lp_hs_premise
PREMISE_LP_HS_BIND ?= tb_l4p/reuse_clear_premise.sv
PREMISE_LP_HS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p_lp_hs.json"))["files"]))')
PREMISE_LP_HS_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_l4p_lp_hs.json"))["bench"]["files"]))')
PREMISE_LP_HS_TOP := $(shell python3 -c 'import json; print(json.load(open("design_l4p_lp_hs.json"))["bench"]["top"])')
PREMISE_LP_HS_DEFINES := $(shell python3 -c 'import json; design = json.load(open("design_l4p_lp_hs.json")); \
  print(" ".join(sorted(set(design["defines"] + design["bench"]["defines"]))))')

.PHONY: $(PREMISE_LP_HS_DIR)/files.f
$(PREMISE_LP_HS_DIR)/files.f:
	@mkdir -p $(@D)
	@printf '%s\n' $(PREMISE_LP_HS_RTL) $(PREMISE_LP_MODELS) $(PREMISE_LP_HS_TB) $(PREMISE_LP_HS_BIND) > $@

.PHONY: bench-l4p-lp-hs-premise
bench-l4p-lp-hs-premise: b0-rtl $(PREMISE_LP_HS_DIR)/files.f
	@rm -rf $(PREMISE_LP_HS_DIR)/sim
	@echo "bench-l4p-lp-hs-premise: $(words $(BENCH_RUNS)) runs of $(PREMISE_LP_HS_TOP) with the premise check bound"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) $(addprefix +define+,$(PREMISE_LP_HS_DEFINES)) -f $(PREMISE_LP_HS_DIR)/files.f --top $(PREMISE_LP_HS_TOP),$(BENCH_RUNS),$(PREMISE_LP_HS_DIR)/sim)
	@cat $(PREMISE_LP_HS_DIR)/sim/*.log | awk '/^- reuse clear premise:/ { runs++; checked += $$5; holding += $$8 } \
	  END { printf "bench-l4p-lp-hs-premise: %d runs counted, %d clears checked, %d while the probe stalls or holds\n", \
	        runs, checked, holding; exit !(runs == $(words $(BENCH_RUNS)) && checked > 0 && holding > 0) }' || \
	  { echo "bench-l4p-lp-hs-premise: FAIL, a run printed no count, or no clear was checked while a probe stalls or holds"; \
	    exit 1; }
