# Project checks on the final layout

CHECK_STAGE ?= final
CHECKS_DIR := $(BUILD)/tsu/checks
CHECK_DB := $(BUILD)/tsu/$(CHECK_STAGE)/tsu.odb
CHECK_NETLIST := $(CHECKS_DIR)/tsu.v
CHECK_KEYS := scan_shift xcheck vt_mix clock_skew b0_margin
CHECK_SECONDS := 900
CHECK_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
CHECK_MODELS := $(CHECKS_DIR)/cells_liberty.v $(CHECKS_DIR)/cells_extra.v tb/models/fakeram_256x64.sv

.PHONY: checks $(CHECK_KEYS:%=check-%)
checks: $(CHECK_KEYS:%=$(CHECKS_DIR)/%.txt)
	@echo "checks: results of the $(CHECK_STAGE) stage"
	@cat $^
	@! grep -L ' PASS ' $^ | grep -q .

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
	$(PNR_CMD) $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1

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
	-python3 scripts/scan_shift.py $< --chains $(CHECKS_DIR)/scan_chains.svh 2>&1 | tee $(CHECKS_DIR)/scan_shift.log
	-test -s $(CHECKS_DIR)/scan_chains.svh && \
		timeout $(CHECK_SECONDS) $(SIM) $(SIM_FLAGS) -nospecify +incdir+$(CHECKS_DIR) --top tsu_scan_tb \
		scripts/scan_shift.sv $< $(CHECK_MODELS) 2>&1 | tee -a $(CHECKS_DIR)/scan_shift.log
	$(call result_from_log,$(CHECKS_DIR)/scan_shift.log,SCAN_SHIFT,scan_shift)

# Control outputs after both resets, from all-X
$(CHECKS_DIR)/xcheck.txt: $(CHECK_NETLIST) $(CHECK_MODELS) scripts/xcheck.sv
	@rm -f $@
	-timeout $(CHECK_SECONDS) $(SIM) $(SIM_FLAGS) -nospecify --top tsu_xcheck_tb scripts/xcheck.sv $< $(CHECK_MODELS) \
		2>&1 | tee $(CHECKS_DIR)/xcheck.log
	$(call result_from_log,$(CHECKS_DIR)/xcheck.log,XCHECK,xcheck)

# Threshold voltage mix
$(CHECKS_DIR)/vt_mix.txt: $(CHECK_NETLIST) scripts/vt_mix.py
	@rm -f $@
	-python3 scripts/vt_mix.py $< $@ 2>&1 | tee $(CHECKS_DIR)/vt_mix.log
	@test -s $@ || echo "vt_mix FAIL not_run" > $@

# Clock insertion, and the B0 margins, on the extracted database
# The router runs on four threads here, whatever the flow uses.
$(CHECK_NETLIST) $(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: FLOW_THREADS = 4
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export CHECK_STAGE := $(CHECK_STAGE)
$(CHECKS_DIR)/clock_skew.txt $(CHECKS_DIR)/b0_margin.txt: export CHECKS_DIR := $(CHECKS_DIR)

$(CHECKS_DIR)/clock_skew.txt: $(CHECK_DB) scripts/clock_report.tcl constraints/tsu_func.sdc
	@rm -f $@
	@mkdir -p $(@D)
	-timeout $(CHECK_SECONDS) $(PNR_CMD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log
	@test -s $@ || echo "clock_skew FAIL not_run" > $@

$(CHECKS_DIR)/b0_margin.txt: $(CHECK_DB) scripts/b0_margin.tcl constraints/tsu_func.sdc
	@rm -f $@
	@mkdir -p $(@D)
	-timeout $(CHECK_SECONDS) $(PNR_CMD) scripts/b0_margin.tcl 2>&1 | tee $(CHECKS_DIR)/b0_margin.log
	@test -s $@ || echo "b0_margin FAIL not_run" > $@
