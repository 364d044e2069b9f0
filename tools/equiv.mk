# Equivalence of a layout netlist with the RTL

EQUIV_STAGE ?= place
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600
# A0 by default; a derivative passes its own build folder, RTL, defines and name (l4-equiv, l4p-equiv,
# l4p-lp-equiv, l4p-lp-hs-equiv, l4p-lp-hs-ar-equiv)
EQUIV_FLOW_DIR ?= $(FLOW_DIR)
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_DEFINES ?=
EQUIV_NAME ?= $(EQUIV_STAGE)

# Same libraries as synthesis, the SRAM's last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(EQUIV_LIB_DIR)/fakeram_256x64.lib

.PHONY: equiv

# Prove the stage's netlist against the RTL
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# build folder with every input one level down. Exit 2 means no answer and fails like a difference.
equiv:
	@set -e; \
	work=$$(realpath -m $(BUILD))/equiv/$(EQUIV_NAME); \
	rm -rf $$work; mkdir -p $$work/in; \
	for file in $(EQUIV_FLOW_DIR)/$(EQUIV_STAGE)/tsu.odb $(EQUIV_FLOW_DIR)/synth/stages/hints.lec; do \
		if [ ! -f $$file ]; then echo "equiv: missing $$file"; exit 1; fi; \
	done; \
	echo "equiv: writing the reference from the RTL"; \
	$(SYNTH) ref --top tsu $(addprefix -D ,$(EQUIV_DEFINES)) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $(EQUIV_RTL); \
	echo "equiv: writing the $(EQUIV_STAGE) netlist"; \
	EQUIV_DB=$(EQUIV_FLOW_DIR)/$(EQUIV_STAGE)/tsu.odb EQUIV_NETLIST=$$work/in/net_full.v \
		$(PNR) -threads $(EQUIV_THREADS) -no_init -no_splash -exit tools/equiv_netlist.tcl > $$work/netlist.log 2>&1 \
		|| { tail -n 20 $$work/netlist.log; exit 1; }; \
	python3 tools/remove_port.py scan_out $$work/in/net_full.v $$work/in/net.v; \
	cp -r $(EQUIV_FLOW_DIR)/synth/stages $$work/in/stages; \
	liberty=$$(printf "'%s', " $(EQUIV_LIBERTY)); \
	sed -e "s#@LIBERTY@#$${liberty%, }#" -e 's#@THREADS@#$(EQUIV_THREADS)#' -e 's#@WALL@#$(EQUIV_WALL_S)#' \
		tools/equiv_job.yaml > $$work/job.yaml; \
	echo "equiv: proving the $(EQUIV_STAGE) netlist against the RTL in $$work (limit $(EQUIV_WALL_S) s)"; \
	( cd $$work && $(EQUIV) --config job.yaml; echo $$? > status ) 2>&1 | tee $$work/run.log | grep --line-buffered 'search is at work' || true; \
	status=$$(cat $$work/status 2>/dev/null || echo missing); \
	grep -v 'search is at work' $$work/run.log | grep -i 'verdict\|diagnosis' | cut -c1-400 || true; \
	if [ "$$status" != 0 ]; then echo "equiv: FAILED with exit $$status, log $$work/run.log"; exit 1; fi; \
	echo "equiv: the $(EQUIV_STAGE) netlist is equivalent to the RTL"

# The derivative's final netlist against its RTL
.PHONY: l4-equiv
l4-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final EQUIV_NAME=tsu_l4 EQUIV_FLOW_DIR=$(L4_FLOW_DIR) \
		EQUIV_RTL="$(L4_RTL_FILES)" EQUIV_DEFINES="$(L4_DEFINES)"

.PHONY: l4p-equiv
l4p-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final EQUIV_NAME=tsu_l4p EQUIV_FLOW_DIR=$(L4P_FLOW_DIR) \
		EQUIV_RTL="$(L4P_RTL_FILES)" EQUIV_DEFINES="$(L4P_DEFINES)"

.PHONY: l4p-lp-equiv
l4p-lp-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final EQUIV_NAME=tsu_l4p_lp EQUIV_FLOW_DIR=$(L4P_LP_FLOW_DIR) \
		EQUIV_RTL="$(L4P_LP_RTL_FILES)" EQUIV_DEFINES="$(L4P_LP_DEFINES)"

.PHONY: l4p-lp-hs-equiv
l4p-lp-hs-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final EQUIV_NAME=tsu_l4p_lp_hs EQUIV_FLOW_DIR=$(L4P_LP_HS_FLOW_DIR) \
		EQUIV_RTL="$(L4P_LP_HS_RTL_FILES)" EQUIV_DEFINES="$(L4P_LP_HS_DEFINES)"

.PHONY: l4p-lp-hs-ar-equiv
l4p-lp-hs-ar-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final EQUIV_NAME=tsu_l4p_lp_hs_ar EQUIV_FLOW_DIR=$(L4P_LP_HS_AR_FLOW_DIR) \
		EQUIV_RTL="$(L4P_LP_HS_AR_RTL_FILES)" EQUIV_DEFINES="$(L4P_LP_HS_AR_DEFINES)"
