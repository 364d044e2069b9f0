# Project checks on the final layout

# The final A0 layout by default; CHECK_STAGE=b0 checks revision B0 in a folder of its own, with the reach of the
# spares that are left and without the B0 margins.
# CHECK_STAGE=l4 checks the final layout of the derivative tsu_l4 in its own build folder.
CHECK_STAGE ?= final
# CHECK_STAGE=l4p checks the final layout of the derivative tsu_l4p, with its fourteen SRAMs, and CHECK_STAGE=l4p-lp
# that of tsu_l4p_lp, with the same SRAMs behind their clock gates. CHECK_STAGE=l4p-lp-hs checks the speed grade
# tsu_l4p_lp_hs against its own functional constraints, and CHECK_STAGE=l4p-lp-hs-ar the same RTL in its smaller
# outline.
CHECK_SRAMS := 12
CHECK_FUNC_SDC := constraints/tsu_func.sdc
ifeq ($(CHECK_STAGE),l4)
CHECK_FLOW_DIR := $(BUILD)/tsu_l4
CHECK_DB_STAGE := final
CHECKS_DIR := $(CHECK_FLOW_DIR)/checks
CHECK_REVISION := tsu_l4
CHECK_SETTINGS := flow/settings_tsu_l4.tcl
else ifeq ($(CHECK_STAGE),l4p)
CHECK_FLOW_DIR := $(BUILD)/tsu_l4p
CHECK_DB_STAGE := final
CHECKS_DIR := $(CHECK_FLOW_DIR)/checks
CHECK_REVISION := tsu_l4p
CHECK_SETTINGS := flow/settings_tsu_l4p.tcl
CHECK_SRAMS := 14
else ifeq ($(CHECK_STAGE),l4p-lp)
CHECK_FLOW_DIR := $(BUILD)/tsu_l4p_lp
CHECK_DB_STAGE := final
CHECKS_DIR := $(CHECK_FLOW_DIR)/checks
CHECK_REVISION := tsu_l4p_lp
CHECK_SETTINGS := flow/settings_tsu_l4p_lp.tcl
CHECK_SRAMS := 14
else ifeq ($(CHECK_STAGE),l4p-lp-hs)
CHECK_FLOW_DIR := $(BUILD)/tsu_l4p_lp_hs
CHECK_DB_STAGE := final
CHECKS_DIR := $(CHECK_FLOW_DIR)/checks
CHECK_REVISION := tsu_l4p_lp_hs
CHECK_SETTINGS := flow/settings_tsu_l4p_lp_hs.tcl
CHECK_SRAMS := 14
CHECK_FUNC_SDC := constraints/tsu_hs_func.sdc
else ifeq ($(CHECK_STAGE),l4p-lp-hs-ar)
CHECK_FLOW_DIR := $(BUILD)/tsu_l4p_lp_hs_ar
CHECK_DB_STAGE := final
CHECKS_DIR := $(CHECK_FLOW_DIR)/checks
CHECK_REVISION := tsu_l4p_lp_hs_ar
CHECK_SETTINGS := flow/settings_tsu_l4p_lp_hs_ar.tcl
CHECK_SRAMS := 14
CHECK_FUNC_SDC := constraints/tsu_hs_func.sdc
else
CHECK_FLOW_DIR := $(BUILD)/tsu
CHECK_DB_STAGE := $(CHECK_STAGE)
CHECKS_DIR := $(BUILD)/tsu/checks$(if $(filter-out final,$(CHECK_STAGE)),-$(CHECK_STAGE))
CHECK_REVISION := $(if $(filter b0,$(CHECK_STAGE)),b0,a0)
CHECK_SETTINGS :=
endif
CHECK_DB := $(CHECK_FLOW_DIR)/$(CHECK_DB_STAGE)/tsu.odb
CHECK_NETLIST := $(CHECKS_DIR)/tsu.v
CHECK_KEYS := scan_shift scan_table xcheck vt_mix clock_skew spare_reach $(if $(filter final,$(CHECK_STAGE)),b0_margin)
CHECK_SCAN_TABLE := handoff/scan_chains_$(CHECK_REVISION).txt
CHECK_SECONDS := 900
CHECK_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
CHECK_MODELS := $(CHECKS_DIR)/cells_liberty.v $(CHECKS_DIR)/cells_extra.v tb/models/fakeram_256x64.sv

# A failing check stays a failure unless tests/check_misses.txt lists it for this stage, with its reason. A listed
# check that passes again is a failure too, so that its row is removed.
CHECK_MISSES := tests/check_misses.txt

.PHONY: checks $(CHECK_KEYS:%=check-%)
checks: $(CHECK_KEYS:%=$(CHECKS_DIR)/%.txt) $(CHECK_MISSES)
	@echo "checks: results of the $(CHECK_STAGE) stage"
	@faults=0; for file in $(filter %.txt,$(filter-out $(CHECK_MISSES),$^)); do \
		read key status figure < $$file; \
		listed=$$(awk -v stage=$(CHECK_STAGE) -v key=$$key '$$1 == stage && $$2 == key' $(CHECK_MISSES)); \
		if [ "$$status" = PASS ] && [ -z "$$listed" ]; then echo "$$key PASS $$figure"; \
		elif [ "$$status" = PASS ]; then echo "$$key PASS $$figure, but listed as a miss: remove its row"; faults=$$((faults + 1)); \
		elif [ -n "$$listed" ]; then echo "$$key $$status $$figure (listed miss: $$(echo "$$listed" | cut -d' ' -f3-))"; \
		else echo "$$key $$status $$figure"; faults=$$((faults + 1)); fi; \
	done; \
	[ $$faults -eq 0 ] || { echo "checks: $$faults checks failed"; exit 1; }

$(foreach key,$(CHECK_KEYS),$(eval check-$(key): $(CHECKS_DIR)/$(key).txt))

# Write the result line from a log, or a failure where the log has none
# Arguments: log, marker printed by the check, key
define result_from_log
	@line=$$(grep -m1 '^$(2) ' $(1) | cut -d' ' -f2,3); \
	case "$$line" in PASS\ *|FAIL\ *) echo "$(3) $$line" > $@ ;; *) echo "$(3) FAIL no_result" > $@ ;; esac; \
	cat $@
endef

# Netlist of the checked database
$(CHECK_NETLIST): $(CHECK_DB)
	@mkdir -p $(@D)
	@echo "checks: writing the netlist of $<"
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(CHECKS_DIR)/write_netlist.tcl
	$(PNR_CHECK_CMD) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1

# Cell models from the slow Liberty, clock gates and physical cells from the netlist
# The kit has Verilog models of RVT cells only, and the layout uses LVT and SLVT.
$(CHECKS_DIR)/cells_liberty.v: $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	@echo "checks: building cell models from $(words $^) Liberty files"
	TMPDIR=/tmp yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(CHECKS_DIR)/cells_extra.v: $(CHECK_NETLIST) scripts/scan_shift.py
	python3 scripts/scan_shift.py $< --cell-models $@

# Scan shift through every chain
$(CHECKS_DIR)/scan_shift.txt: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/scan_shift.py scripts/scan_shift.sv
	@rm -f $@ $(CHECKS_DIR)/scan_shift.log $(CHECKS_DIR)/scan_chains.svh
	-python3 scripts/scan_shift.py $< --chains $(CHECKS_DIR)/scan_chains.svh --table $(CHECKS_DIR)/scan_table_built.txt \
		--order $(CHECKS_DIR)/scan_order.txt --revision $(if $(filter tsu_l4%,$(CHECK_REVISION)),$(CHECK_REVISION),$(call uc,$(CHECK_REVISION))) 2>&1 | tee $(CHECKS_DIR)/scan_shift.log
	-test -s $(CHECKS_DIR)/scan_chains.svh && \
		timeout $(CHECK_SECONDS) $(SIM) $(SIM_FLAGS) -nospecify +incdir+$(CHECKS_DIR) --top tsu_scan_tb \
		scripts/scan_shift.sv $< $(CHECK_MODELS) 2>&1 | tee -a $(CHECKS_DIR)/scan_shift.log
	$(call result_from_log,$(CHECKS_DIR)/scan_shift.log,SCAN_SHIFT,scan_shift)

# Chain table against the committed one that the tester is given
# make scan-tables writes the committed copy again after a layout change.
uc = $(shell echo $(1) | tr a-z A-Z)
$(CHECKS_DIR)/scan_table.txt: $(CHECKS_DIR)/scan_shift.txt $(CHECK_SCAN_TABLE)
	@rm -f $@
	@if [ ! -s $(CHECKS_DIR)/scan_table_built.txt ]; then echo "scan_table FAIL not_traced" > $@; \
	elif diff $(CHECK_SCAN_TABLE) $(CHECKS_DIR)/scan_table_built.txt > $(CHECKS_DIR)/scan_table.diff; then \
		echo "scan_table PASS same_as_$(CHECK_SCAN_TABLE)" > $@; \
	else head -n 20 $(CHECKS_DIR)/scan_table.diff; echo "scan_table FAIL differs_from_$(CHECK_SCAN_TABLE)" > $@; fi
	@cat $@

.PHONY: scan-tables
scan-tables:
	$(MAKE) --no-print-directory $(BUILD)/tsu/checks/scan_shift.txt
	$(MAKE) --no-print-directory CHECK_STAGE=b0 $(BUILD)/tsu/checks-b0/scan_shift.txt
	cp $(BUILD)/tsu/checks/scan_table_built.txt handoff/scan_chains_a0.txt
	$(MAKE) --no-print-directory CHECK_STAGE=l4 $(BUILD)/tsu_l4/checks/scan_shift.txt
	cp $(BUILD)/tsu/checks-b0/scan_table_built.txt handoff/scan_chains_b0.txt
	cp $(BUILD)/tsu_l4/checks/scan_table_built.txt handoff/scan_chains_tsu_l4.txt
	$(MAKE) --no-print-directory CHECK_STAGE=l4p $(BUILD)/tsu_l4p/checks/scan_shift.txt
	cp $(BUILD)/tsu_l4p/checks/scan_table_built.txt handoff/scan_chains_tsu_l4p.txt
	$(MAKE) --no-print-directory CHECK_STAGE=l4p-lp $(BUILD)/tsu_l4p_lp/checks/scan_shift.txt
	cp $(BUILD)/tsu_l4p_lp/checks/scan_table_built.txt handoff/scan_chains_tsu_l4p_lp.txt
	$(MAKE) --no-print-directory CHECK_STAGE=l4p-lp-hs $(BUILD)/tsu_l4p_lp_hs/checks/scan_shift.txt
	cp $(BUILD)/tsu_l4p_lp_hs/checks/scan_table_built.txt handoff/scan_chains_tsu_l4p_lp_hs.txt
	$(MAKE) --no-print-directory CHECK_STAGE=l4p-lp-hs-ar $(BUILD)/tsu_l4p_lp_hs_ar/checks/scan_shift.txt
	cp $(BUILD)/tsu_l4p_lp_hs_ar/checks/scan_table_built.txt handoff/scan_chains_tsu_l4p_lp_hs_ar.txt

# Floorplan and scan check of the derivative tsu_l4p_lp
# This file is read before the flow's, so it names the build folder itself. The derivative keeps tsu_l4p's
# flops and scan settings, so its longest chain is a clk_core chain of 682 flops, as in tsu_l4p.
FLOORPLAN_L4P_LP_DIR := $(BUILD)/tsu_l4p_lp
SCAN_SHIFT_CYCLES_L4P_LP := 682

.PHONY: check-floorplan-l4p-lp
check-floorplan-l4p-lp: $(FLOORPLAN_L4P_LP_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(FLOORPLAN_L4P_LP_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOORPLAN_L4P_LP_DIR)/final/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P_LP) FLOW_SETTINGS=flow/settings_tsu_l4p_lp.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Floorplan and scan check of the speed grade tsu_l4p_lp_hs, in tsu_l4p's frozen outline
# Its lanes and accumulator hold 730 more flops than tsu_l4p_lp's, so the floorplan holds 55% of the core in cells
# and the longest chain, a clk_core chain, 731 flops.
FLOORPLAN_L4P_LP_HS_DIR := $(BUILD)/tsu_l4p_lp_hs
FLOORPLAN_UTILIZATION_L4P_LP_HS := 55
SCAN_SHIFT_CYCLES_L4P_LP_HS := 731

.PHONY: check-floorplan-l4p-lp-hs
check-floorplan-l4p-lp-hs: $(FLOORPLAN_L4P_LP_HS_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(FLOORPLAN_L4P_LP_HS_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOORPLAN_L4P_LP_HS_DIR)/final/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P_LP_HS) FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION_L4P_LP_HS) \
		FLOW_SETTINGS=flow/settings_tsu_l4p_lp_hs.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Floorplan and scan check of tsu_l4p_lp_hs_ar, in the chip's slot
# The outline is the slot's, not one sized at 53% from the revision's synthesis, so the floorplan holds about 62% of
# the core in cells, and the die is a 4:1 strip within the slot's ratio range. The RTL and so the chains are the speed
# grade's.
FLOORPLAN_L4P_LP_HS_AR_DIR := $(BUILD)/tsu_l4p_lp_hs_ar
FLOORPLAN_UTILIZATION_L4P_LP_HS_AR := 61.7
DIE_RATIO_RANGE_L4P_LP_HS_AR := 3.8 4.2

.PHONY: check-floorplan-l4p-lp-hs-ar check-floorplan-l4p-lp-hs-ar-placed
check-floorplan-l4p-lp-hs-ar: $(FLOORPLAN_L4P_LP_HS_AR_DIR)/final/tsu.odb
	FLOORPLAN_DEF=$(FLOORPLAN_L4P_LP_HS_AR_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOORPLAN_L4P_LP_HS_AR_DIR)/final/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P_LP_HS) FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION_L4P_LP_HS_AR) \
		DIE_RATIO_RANGE="$(DIE_RATIO_RANGE_L4P_LP_HS_AR)" FLOW_SETTINGS=flow/settings_tsu_l4p_lp_hs_ar.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-l4p-lp-hs-ar-placed: $(FLOORPLAN_L4P_LP_HS_AR_DIR)/place/tsu.odb
	FLOORPLAN_DEF=$(FLOORPLAN_L4P_LP_HS_AR_DIR)/floorplan/tsu.def PLACED_DEF=$(FLOORPLAN_L4P_LP_HS_AR_DIR)/place/tsu.def \
		SCAN_SHIFT_CYCLES=$(SCAN_SHIFT_CYCLES_L4P_LP_HS) FLOORPLAN_UTILIZATION=$(FLOORPLAN_UTILIZATION_L4P_LP_HS_AR) \
		DIE_RATIO_RANGE="$(DIE_RATIO_RANGE_L4P_LP_HS_AR)" FLOW_SETTINGS=flow/settings_tsu_l4p_lp_hs_ar.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Control outputs after both resets, from all-X
$(CHECKS_DIR)/xcheck.txt: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/xcheck.sv
	@rm -f $@
	-timeout $(CHECK_SECONDS) $(SIM) $(SIM_FLAGS) -nospecify --top tsu_xcheck_tb scripts/xcheck.sv $< $(CHECK_MODELS) \
		2>&1 | tee $(CHECKS_DIR)/xcheck.log
	$(call result_from_log,$(CHECKS_DIR)/xcheck.log,XCHECK,xcheck)

# Show that the check fails on a netlist whose first sample counter bit loads an unknown
.PHONY: check-xcheck-bad
check-xcheck-bad: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/xcheck.sv
	@mkdir -p $(CHECKS_DIR)/bad
	awk '/u_regs_core.count_samples\[0\]\$$/ { found = 1 } found && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'bx)"); found = 0 } { print }' \
		$(CHECK_NETLIST) > $(CHECKS_DIR)/bad/xcheck_count_x.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/bad/xcheck_count_x.v || { echo "check-xcheck-bad: the copy is unchanged"; exit 1; }
	-timeout $(CHECK_SECONDS) $(SIM) $(SIM_FLAGS) -nospecify --top tsu_xcheck_tb scripts/xcheck.sv \
		$(CHECKS_DIR)/bad/xcheck_count_x.v $(CHECK_MODELS) > $(CHECKS_DIR)/bad/xcheck.log 2>&1
	@grep '^xcheck: register\|^XCHECK' $(CHECKS_DIR)/bad/xcheck.log
	@grep -q '^XCHECK FAIL ' $(CHECKS_DIR)/bad/xcheck.log && echo "check-xcheck-bad: the check failed on the bad netlist, as it must" \
		|| { echo "check-xcheck-bad: the check missed the unknown counter bit"; exit 1; }

# Threshold voltage mix
$(CHECKS_DIR)/vt_mix.txt: $(CHECK_NETLIST) scripts/vt_mix.py
	@rm -f $@
	-python3 scripts/vt_mix.py $< $@ 2>&1 | tee $(CHECKS_DIR)/vt_mix.log
	@test -s $@ || echo "vt_mix FAIL not_run" > $@

# Clock insertion, and the B0 margins, on the extracted database
# The checks use a router command of their own. A target-specific thread count would pass on to the layout
# stages behind the checked database, whose stamps hold it, and rebuild them.
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export CHECKS_DIR := $(CHECKS_DIR)
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export RESULTS_DIR := $(CHECK_FLOW_DIR)
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export REPORTS_DIR := $(CHECK_FLOW_DIR)/reports
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export FLOW_SETTINGS := $(CHECK_SETTINGS)
$(CHECKS_DIR)/clock_skew.txt: export FUNC_SDC := $(CHECK_FUNC_SDC)

$(CHECKS_DIR)/clock_skew.txt: $(CHECK_DB) scripts/clock_report.tcl $(CHECK_FUNC_SDC)
	@rm -f $@
	@mkdir -p $(@D)
	-CHECK_STAGE=$(CHECK_DB_STAGE) SRAM_COUNT=$(CHECK_SRAMS) timeout $(CHECK_SECONDS) $(PNR_CHECK_CMD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log
	@test -s $@ || echo "clock_skew FAIL not_run" > $@

# Reach of the free spares of each type, on the DEF of the checked stage
$(CHECKS_DIR)/spare_reach.txt: $(CHECK_DB) scripts/spare_reach.tcl
	@rm -f $@
	@mkdir -p $(@D)
	-SPARE_DEF=$(CHECK_FLOW_DIR)/$(CHECK_DB_STAGE)/tsu.def SPARE_RESULT=$@ SPARE_REACH_LIMIT=20 \
		openroad -no_init -no_splash -exit scripts/spare_reach.tcl 2>&1 | tee $(CHECKS_DIR)/spare_reach.log
	@test -s $@ || echo "spare_reach FAIL not_run" > $@

$(CHECKS_DIR)/b0_margin.txt: $(CHECK_DB) scripts/b0_margin.tcl constraints/tsu_func.sdc
	@rm -f $@
	@mkdir -p $(@D)
	-CHECK_STAGE=$(CHECK_DB_STAGE) timeout $(CHECK_SECONDS) $(PNR_CHECK_CMD) scripts/b0_margin.tcl 2>&1 | tee $(CHECKS_DIR)/b0_margin.log
	@test -s $@ || echo "b0_margin FAIL not_run" > $@

# Proof that mutant 23 of the B0 issue stage (advance_on_conflict stuck at 0) changes no output
# A probe in its second issue cycle never sees conflict_any at 1 in B0, given that the fill raises reuse_clear
# only while the pipeline is empty. The proof tasks compare every output of the design and the mutant, and the
# free_clear task drops that assumption and must fail.
PROOF_DIR := $(BUILD)/formal/mutant23

.PHONY: proof-mutant23
proof-mutant23: b0-rtl
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)
	cp tests/formal/mutant23.sby tests/formal/mutant23_env.sv $(PROOF_DIR)/
	cd $(PROOF_DIR) && sh $(CURDIR)/tests/formal/mutant23_prepare.sh $(abspath $(B0_DIR))/rtl
	cd $(PROOF_DIR) && timeout 1800 sby -j 3 -f mutant23.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	@for task in invariant invariant_lanes2 invariant_lanes4; do \
	  grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/mutant23_$$task/logfile.txt || exit 1; \
	  grep -q 'id="a_outputs"' $(PROOF_DIR)/mutant23_$$task/mutant23_$$task.xml \
	    || { echo "proof-mutant23: $$task has no output miter"; exit 1; }; \
	  echo "proof-mutant23: $$task proved `grep -o 'id="a_[a-z_]*"' $(PROOF_DIR)/mutant23_$$task/mutant23_$$task.xml | cut -d'"' -f2 | paste -sd' ' -`"; \
	done
	@grep -q 'DONE (FAIL, rc=0)' $(PROOF_DIR)/mutant23_free_clear/logfile.txt
	@grep -h 'DONE\|Elapsed clock\|failed assertion' $(PROOF_DIR)/mutant23_*/logfile.txt
	@echo "proof-mutant23: the outputs match at two, three and four lanes, and the invariant fails without the fill's rule"

# Proof that mutant 27 of the tsu_l4p issue stage (advance_on_conflict stuck at 0) changes no output
# The premise, that no reuse clear names a needed slot of a probe that stalls or holds in its second issue cycle,
# rests on the references outside the stage and is checked in simulation by bench-l4p-premise. The free_clear
# task drops it and must find a trace, and the reach task shows that the premise leaves those cycles reachable.
L4P_PROOF_DIR := $(BUILD)/formal/l4p_mutant27

.PHONY: proof-l4p-mutant27
proof-l4p-mutant27: b0-rtl
	@rm -rf $(L4P_PROOF_DIR)
	@mkdir -p $(L4P_PROOF_DIR)
	cp tests/formal/l4p_mutant27.sby tests/formal/l4p_mutant27_env.sv $(L4P_PROOF_DIR)/
	cd $(L4P_PROOF_DIR) && sh $(CURDIR)/tests/formal/l4p_mutant27_prepare.sh $(CURDIR)/rtl/l4p/tsu_issue.sv \
	  $(abspath $(B0_DIR))/rtl/tsu_pkg.sv
	cd $(L4P_PROOF_DIR) && timeout 1200 sby -j 1 l4p_mutant27.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $(L4P_PROOF_DIR)/l4p_mutant27_proof/logfile.txt
	@grep -q 'DONE (FAIL, rc=0)' $(L4P_PROOF_DIR)/l4p_mutant27_free_clear/logfile.txt
	@grep -q 'DONE (PASS, rc=0)' $(L4P_PROOF_DIR)/l4p_mutant27_reach/logfile.txt
	@grep -h 'DONE\|Elapsed clock\|failed assertion' $(L4P_PROOF_DIR)/l4p_mutant27_*/logfile.txt
	@echo "proof-l4p-mutant27: the outputs match under the premise, and the mutant parts from the design without it"

# The same proof on the tsu_l4p_lp issue stage, whose registers sit behind clock gates with scan_en held at 0
L4P_LP_PROOF_DIR := $(BUILD)/formal/l4p_lp_mutant27

.PHONY: proof-l4p-lp-mutant27
proof-l4p-lp-mutant27: b0-rtl
	@rm -rf $(L4P_LP_PROOF_DIR)
	@mkdir -p $(L4P_LP_PROOF_DIR)
	cp tests/formal/l4p_lp_mutant27.sby tests/formal/l4p_mutant27_env.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	  $(B0_DIR)/rtl/tsu_clock_gate.sv $(L4P_LP_PROOF_DIR)/
	cd $(L4P_LP_PROOF_DIR) && sh $(CURDIR)/tests/formal/l4p_mutant27_prepare.sh $(CURDIR)/rtl/l4p_lp/tsu_issue.sv \
	  $(abspath $(B0_DIR))/rtl/tsu_pkg.sv tsu_l4p_lp
	@echo "proof-l4p-lp-mutant27: running the proof, free_clear and reach tasks"
	cd $(L4P_LP_PROOF_DIR) && timeout 1200 sby -j 3 l4p_lp_mutant27.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	@for check in 'proof PASS' 'free_clear FAIL' 'reach PASS'; do \
	  set -- $$check; \
	  grep -q "DONE ($$2, rc=0)" $(L4P_LP_PROOF_DIR)/l4p_lp_mutant27_$$1/logfile.txt \
	    || { echo "proof-l4p-lp-mutant27: FAIL, task $$1 did not end in $$2"; exit 1; }; \
	done
	@grep -q 'Assert failed in issue_env: a_outputs' $(L4P_LP_PROOF_DIR)/l4p_lp_mutant27_free_clear/logfile.txt \
	  || { echo "proof-l4p-lp-mutant27: FAIL, free_clear failed on an assertion other than a_outputs"; exit 1; }
	@grep -h 'DONE\|Elapsed clock\|failed assertion\|Assert failed' $(L4P_LP_PROOF_DIR)/l4p_lp_mutant27_*/logfile.txt
	@echo "proof-l4p-lp-mutant27: the outputs match under the premise, and the mutant parts from the design without it"

# Proof that the tsu_l4p_lp_hs core register block, whose counters carry byte by byte, matches the B0 block in
# every output, which answers survivor 8 of its mutation check (the bench never counts past 255 stalls). The proof
# task starts in reset and proves the invariant by induction. The free_flags task starts both copies alike with the
# flags left free, and the mutant task starts at any state of the invariant with survivor 8 applied. Both must fail.
L4P_LP_HS_PROOF_DIR := $(BUILD)/formal/regs_core_hs

.PHONY: proof-l4p-lp-hs-counters
proof-l4p-lp-hs-counters: b0-rtl
	@rm -rf $(L4P_LP_HS_PROOF_DIR)
	@mkdir -p $(L4P_LP_HS_PROOF_DIR)
	cp tests/formal/regs_core_hs.sby tests/formal/regs_core_hs_env.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	  $(L4P_LP_HS_PROOF_DIR)/
	cd $(L4P_LP_HS_PROOF_DIR) && sh $(CURDIR)/tests/formal/regs_core_hs_prepare.sh \
	  $(CURDIR)/rtl/l4p_lp_hs/tsu_regs_core.sv $(abspath $(B0_DIR))/rtl
	@echo "proof-l4p-lp-hs-counters: running the proof, free_flags and mutant tasks"
	cd $(L4P_LP_HS_PROOF_DIR) && TMPDIR=/tmp timeout 1200 sby -j 3 regs_core_hs.sby > sby.log 2>&1 \
	  || { tail -n 20 sby.log; echo "proof-l4p-lp-hs-counters: FAIL, sby did not finish"; exit 1; }
	@for check in 'proof PASS' 'free_flags FAIL' 'mutant FAIL'; do \
	  set -- $$check; \
	  grep -q "DONE ($$2, rc=0)" $(L4P_LP_HS_PROOF_DIR)/regs_core_hs_$$1/logfile.txt \
	    || { echo "proof-l4p-lp-hs-counters: FAIL, task $$1 did not end in $$2"; exit 1; }; \
	done
	@for task in free_flags mutant; do \
	  grep -q 'Assert failed in regs_core_env: a_outputs' $(L4P_LP_HS_PROOF_DIR)/regs_core_hs_$$task/logfile.txt \
	    || { echo "proof-l4p-lp-hs-counters: FAIL, $$task failed on an assertion other than a_outputs"; exit 1; }; \
	done
	@for property in a_outputs a_same_state a_flags; do \
	  grep -q "id=\"$$property\"" $(L4P_LP_HS_PROOF_DIR)/regs_core_hs_proof/regs_core_hs_proof.xml \
	    || { echo "proof-l4p-lp-hs-counters: FAIL, the proof task has no $$property"; exit 1; }; \
	done
	@grep -h 'DONE\|Elapsed clock\|failed assertion' $(L4P_LP_HS_PROOF_DIR)/regs_core_hs_*/logfile.txt
	@echo "proof-l4p-lp-hs-counters: PASS, the outputs match B0 from reset, and fail with free flags or with survivor 8"

# Each SRAM clock pin's lead on the registers' mean, late at SS and early at FF, with the worst hold slack at the
# SRAM's inputs at FF, for tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs and tsu_l4p_lp_hs_ar
SRAM_TABLE_REVISIONS := tsu_l4p tsu_l4p_lp tsu_l4p_lp_hs tsu_l4p_lp_hs_ar
SRAM_TABLE_HS := $(BUILD)/tsu_l4p_lp_hs/checks/sram_clock_table.txt $(BUILD)/tsu_l4p_lp_hs_ar/checks/sram_clock_table.txt

.PHONY: sram-clock-tables
sram-clock-tables: $(SRAM_TABLE_REVISIONS:%=$(BUILD)/%/checks/sram_clock_table.txt)

# functional constraints of each revision
$(filter-out $(SRAM_TABLE_HS),$(SRAM_TABLE_REVISIONS:%=$(BUILD)/%/checks/sram_clock_table.txt)): constraints/tsu_func.sdc
$(SRAM_TABLE_HS): constraints/tsu_hs_func.sdc
$(SRAM_TABLE_HS): export FUNC_SDC := constraints/tsu_hs_func.sdc

# The layout is not a prerequisite, so that the table never starts the flow.
$(BUILD)/%/checks/sram_clock_table.txt: scripts/sram_clock_table.tcl flow-force
	@test -f $(BUILD)/$*/final/tsu.odb || { echo "sram-clock-tables: no final layout in $(BUILD)/$*"; exit 1; }
	@mkdir -p $(@D)
	RESULTS_DIR=$(BUILD)/$* REPORTS_DIR=$(@D) FLOW_SETTINGS=flow/settings_$*.tcl TABLE_FILE=$@.new SRAM_COUNT=14 \
		timeout 900 $(PNR_CHECK_CMD) scripts/sram_clock_table.tcl > $(@D)/sram_clock_table.log 2>&1 \
		|| { tail -n 20 $(@D)/sram_clock_table.log; exit 1; }
	mv $@.new $@

# tsu_l4p_lp_hs_ar keeps the speed grade's RTL: the same top, files, include folders and defines
.PHONY: same-rtl-l4p-lp-hs-ar same-rtl-l4p-lp-hs-ar-bad
same-rtl-l4p-lp-hs-ar: b0-rtl
	python3 scripts/same_rtl.py design_l4p_lp_hs.json design_l4p_lp_hs_ar.json

# Show that the check fails on a description that names other files (tsu_l4p_lp's)
same-rtl-l4p-lp-hs-ar-bad: b0-rtl
	@status=0; python3 scripts/same_rtl.py design_l4p_lp_hs.json design_l4p_lp.json || status=$$?; \
	if [ $$status = 1 ]; then echo "same-rtl-l4p-lp-hs-ar-bad: the check failed on tsu_l4p_lp's files, as it must"; \
	else echo "same-rtl-l4p-lp-hs-ar-bad: the check did not fail (exit status $$status)"; exit 1; fi
