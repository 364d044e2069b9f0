# Hit latency of the B0 RTL at four lanes

LATENCY_DIR := $(BUILD)/latency
LATENCY_B0_FILES := $(BUILD)/b0/files.f
LATENCY_MODELS := $(sort $(wildcard tb/models/*.sv))
LATENCY_BENCH := tests/latency/tsu_latency_tb.sv
LATENCY_BENCH_RUNS := test=workload test=directed

# Lines that every run must print, in this order
LATENCY_CASES := warm_miss isolated_1 isolated_1_again isolated_8 queued_8_ahead queued_1_behind \
  $(foreach index,0 1 2 3 4 5 6 7,stream_1_$(index))

.PHONY: latency-l4 latency-selftest

# The B0 RTL is read where b0-rtl left it. It is no prerequisite, so that these runs never rebuild it under
# another job that reads it. The lists are written on every call.
define latency_files
	@test -f $(LATENCY_B0_FILES) || { echo "latency: no B0 RTL list at $(LATENCY_B0_FILES) (make b0-rtl)"; exit 1; }
	@mkdir -p $(dir $(1))
	@cat $(LATENCY_B0_FILES) > $(1)
	@printf '%s\n' $(abspath $(LATENCY_MODELS) $(2)) >> $(1)
endef

.PHONY: $(LATENCY_DIR)/files.f $(LATENCY_DIR)/bench/files.f
$(LATENCY_DIR)/files.f:
	$(call latency_files,$@,$(LATENCY_BENCH))

$(LATENCY_DIR)/bench/files.f:
	$(call latency_files,$@,$(BENCH_TB))

# Run the cases at $(1) lanes into $(LATENCY_DIR)/lanes$(1).log. A run stands only when it exits 0, ends
# with LATENCY PASS and prints a latency for every case.
define latency_run
	@echo "latency: $(1) lanes"
	@$(SIM) $(SIM_FLAGS) +define+TSU_LANES=$(1) -f $(LATENCY_DIR)/files.f --top tsu_latency_tb \
	  > $(LATENCY_DIR)/lanes$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep '^LATENCY' $(LATENCY_DIR)/lanes$(1).log | tail -n 1)" != "LATENCY PASS" ]; then \
	  echo "latency: FAIL at $(1) lanes (exit $$status), see $(LATENCY_DIR)/lanes$(1).log"; exit 1; \
	fi; \
	for name in $(LATENCY_CASES); do \
	  grep -q "^LATENCY lanes=$(1) case=$$name probes=[0-9]* accepted=e[0-9]* cycles=[0-9]*$$" \
	    $(LATENCY_DIR)/lanes$(1).log || { echo "latency: FAIL no latency for case $$name at $(1) lanes"; exit 1; }; \
	done; \
	grep '^LATENCY lanes=' $(LATENCY_DIR)/lanes$(1).log | tee -a $(LATENCY_DIR)/latency.txt
endef

latency-l4: $(LATENCY_DIR)/files.f $(LATENCY_DIR)/bench/files.f
	@rm -f $(LATENCY_DIR)/latency.txt
	$(call latency_run,4)
	$(call latency_run,3)
	@echo "latency: testbench with TSU_B0 at four lanes"
	$(call bench_loop,$(SIM) $(SIM_FLAGS) +define+TSU_B0 +define+TSU_LANES=4 -f $(LATENCY_DIR)/bench/files.f --top tsu_tb,$(LATENCY_BENCH_RUNS),$(LATENCY_DIR)/bench)

# A fill that never arrives leaves every result missing, and the run must fail.
latency-selftest: $(LATENCY_DIR)/files.f
	@mkdir -p $(LATENCY_DIR)/selftest
	@if $(SIM) $(SIM_FLAGS) +define+TSU_LANES=4 -f $(LATENCY_DIR)/files.f --top tsu_latency_tb +withhold_fill \
	     > $(LATENCY_DIR)/selftest/withhold_fill.log 2>&1; then \
	  echo "latency selftest: FAIL a run without fill data passes"; exit 1; \
	fi
	@grep -q 'result=missing' $(LATENCY_DIR)/selftest/withhold_fill.log \
	  || { echo "latency selftest: FAIL the run did not report the missing results"; exit 1; }
	@echo "latency selftest: a run without fill data fails as it must"
