# Full-frame performance runs of the B0 RTL

include tools/perf.mk

PERF_DIR := $(BUILD)/perf
PERF_JOBS ?= 6
PERF_BUILD_JOBS := 3
PERF_TIMEOUT := 900
PERF_LATENCIES := 0 16 32
PERF_HARNESS := tests/perf/tsu_perf_top.sv tests/perf/tsu_perf.cpp
PERF_MODELS := $(sort $(wildcard tb/models/*.sv))
PERF_A0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The headline order runs at both lane counts, the others at four lanes.
PERF_CASES := $(foreach latency,$(PERF_LATENCIES),tiled16-n$(latency)-l3 tiled16-n$(latency)-l4) \
  $(foreach order,scan tiled8 tiled32 tiled64,$(foreach latency,$(PERF_LATENCIES),$(order)-n$(latency)-l4))
PERF_RESULTS := $(foreach case,$(PERF_CASES),$(PERF_DIR)/$(case)/result.txt)

.PHONY: perf perf-runs perf-selftest

perf:
	@rm -f $(PERF_DIR)/perf_4k.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PERF_JOBS) perf-runs || exit 1; \
	echo "perf: runs took $$(( $$(date +%s) - start )) s"
	python3 tests/perf/perf_table.py --rtl-files $(PERF_DIR)/b0/files.f --output $(PERF_DIR)/perf_4k.txt $(PERF_RESULTS)

perf-runs: $(PERF_RESULTS)

# B0 RTL: the A0 RTL patched in a folder of its own
$(PERF_DIR)/b0/files.f: $(PERF_A0_RTL) eco/b0.patch design.json mk/perf.mk
	@rm -rf $(@D); mkdir -p $(@D)/rtl
	cp $(PERF_A0_RTL) $(@D)/rtl/
	patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(@D) < eco/b0.patch
	printf '%s\n' $(addprefix $(abspath $(@D))/,$(PERF_A0_RTL)) > $@

# one model for each lane count
$(PERF_DIR)/model-l%/tsu_perf: $(PERF_DIR)/b0/files.f $(PERF_HARNESS) $(PERF_MODELS) tools/perf.mk
	@rm -rf $(@D); mkdir -p $(@D)
	@cp $< $(@D)/files.f
	@printf '%s\n' $(abspath $(PERF_MODELS) $(PERF_HARNESS)) >> $(@D)/files.f
	@echo "perf: building the $* lane model"
	$(call PERF_BUILD,$(@D),$*,$(@D)/files.f) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# Run one case, named order-nLATENCY-lLANES. The result only stands when the run passes.
perf_order = $(if $(filter scan,$(1)),+order=scan,+order=tiled +tile=$(patsubst tiled%,%,$(1)))
define perf_case
	@rm -f $@; mkdir -p $(@D)
	@echo "perf: $(notdir $(@D)) started"
	@start=$$(date +%s); \
	timeout $(PERF_TIMEOUT) $(call PERF_RUN,$<,$(call perf_order,$(word 1,$(subst -, ,$*))) \
	  +latency=$(patsubst n%,%,$(word 2,$(subst -, ,$*))) +result=$@.new) > $(@D)/run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/run.log)" = "PERF PASS" ] && grep -q ' verdict=PASS$$' $@.new; then \
	  mv $@.new $@; echo "perf: $(notdir $(@D)) PASS in $$seconds s"; \
	else \
	  echo "perf: $(notdir $(@D)) FAIL (exit $$status) in $$seconds s, see $(@D)/run.log"; tail -n 5 $(@D)/run.log; exit 1; \
	fi
endef

$(PERF_DIR)/%-l3/result.txt: $(PERF_DIR)/model-l3/tsu_perf
	$(perf_case)

$(PERF_DIR)/%-l4/result.txt: $(PERF_DIR)/model-l4/tsu_perf
	$(perf_case)

# Mutants of the RTL that the harness must fail, and bad result files that the table must refuse
PERF_SELF := $(PERF_DIR)/selftest
PERF_SELF_FRAME := +order=tiled +tile=16 +width=64 +height=64 +latency=4 +idle_limit=2000

perf-selftest: $(PERF_DIR)/b0/files.f $(PERF_DIR)/model-l4/tsu_perf
	@rm -rf $(PERF_SELF); mkdir -p $(PERF_SELF)/control
	@$(call PERF_RUN,$(PERF_DIR)/model-l4/tsu_perf,$(PERF_SELF_FRAME) +result=$(PERF_SELF)/control/result.txt) \
	  > $(PERF_SELF)/control/run.log 2>&1 || { echo "perf selftest: FAIL the unchanged RTL fails"; exit 1; }
	@echo "perf selftest: the unchanged RTL passes"
	@for mutant in tag lost misses; do \
	  folder=$(PERF_SELF)/$$mutant; \
	  python3 tests/perf/perf_mutate.py $$mutant --files $(PERF_DIR)/b0/files.f --into $$folder || exit 1; \
	  printf '%s\n' $(abspath $(PERF_MODELS) $(PERF_HARNESS)) >> $$folder/files.f; \
	  $(call PERF_BUILD,$$folder/model,4,$$folder/files.f) > $$folder/build.log 2>&1 \
	    || { echo "perf selftest: FAIL mutant $$mutant does not build"; exit 1; }; \
	  $(call PERF_RUN,$$folder/model/tsu_perf,$(PERF_SELF_FRAME)) > $$folder/run.log 2>&1; status=$$?; \
	  expect=$$(python3 tests/perf/perf_mutate.py $$mutant --expect); \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$folder/run.log && [ "$$(tail -n 1 $$folder/run.log)" = "PERF FAIL" ]; then \
	    echo "perf selftest: mutant $$mutant fails as it must (exit $$status, $$expect)"; \
	  else \
	    echo "perf selftest: FAIL mutant $$mutant was not caught (exit $$status), see $$folder/run.log"; exit 1; \
	  fi; \
	done
	@mkdir -p $(PERF_SELF)/table
	@sed 's/verdict=PASS/verdict=FAIL/' $(PERF_SELF)/control/result.txt > $(PERF_SELF)/table/failed.txt
	@sed 's/ latency=4 / latency=5 /; s/checksum=[0-9a-f]*/checksum=0000000000000000/' \
	  $(PERF_SELF)/control/result.txt > $(PERF_SELF)/table/other.txt
	@cp $(PERF_SELF)/control/result.txt $(PERF_SELF)/table/control.txt
	@for inputs in failed.txt missing.txt "control.txt other.txt"; do \
	  log=$(PERF_SELF)/table/$$(echo $$inputs | tr ' ' '_').log; \
	  if python3 tests/perf/perf_table.py --rtl-files $(PERF_DIR)/b0/files.f --output $(PERF_SELF)/table/table.txt \
	       $$(for input in $$inputs; do echo $(PERF_SELF)/table/$$input; done) > $$log 2>&1; then \
	    echo "perf selftest: FAIL the table takes $$inputs"; exit 1; \
	  fi; \
	  echo "perf selftest: the table refuses $$inputs: $$(tail -n 1 $$log)"; \
	done
	@echo "perf selftest: PASS"
