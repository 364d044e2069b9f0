# Equivalence of the B0 netlist with the patched RTL

EQUIV_B0_DB ?= $(BUILD)/tsu/b0/tsu.odb
EQUIV_B0_THREADS ?= 4

.PHONY: b0-equiv

# Inner stages of a synthesis of the B0 RTL
# The hints take these up to the first stage that the A0 synthesis does not share, and the A0 stages with the B0
# changes after it (tools/equiv_b0_hints.py), so that the last rung lies close to the A0 layout.
# It is built as A0's is, with the same modules apart (A0_SYNTH_ENV), and redone when A0's synthesis inputs change.
$(B0_DIR)/synth/stages/hints.lec: $(B0_DIR)/files.f tools/synth.tcl constraints/tsu_func.sdc $(BUILD)/tsu/synth/inputs.sha256
	@mkdir -p $(B0_DIR)/synth
	$(A0_SYNTH_ENV) FLOW_THREADS=$(EQUIV_B0_THREADS) $(SYNTH) tools/synth.tcl netlist $(B0_DIR)/synth constraints/tsu_func.sdc \
		$$(cat $(B0_DIR)/files.f) > $(B0_DIR)/synth/synth.log 2>&1 || { tail -n 20 $(B0_DIR)/synth/synth.log; exit 1; }
	@test -f $@

# Prove the B0 layout's netlist against the B0 RTL
# As for A0, the checker runs in the resolved build folder with its inputs one level down, and only exit 0
# passes. A0's synthesis stages must be those of the A0 layout that the ECO edited.
b0-equiv: $(B0_DIR)/files.f $(B0_DIR)/synth/stages/hints.lec $(EQUIV_B0_DB) tools/equiv_b0_hints.py
	@set -e; \
	work=$$(realpath -m $(BUILD))/equiv/b0; \
	rm -rf $$work; mkdir -p $$work/in; \
	for file in $(EQUIV_B0_DB) $(B0_DIR)/synth/stages/ladder.txt $(BUILD)/tsu/synth/stages/ladder.txt; do \
		if [ ! -f $$file ]; then echo "b0-equiv: missing $$file"; exit 1; fi; \
	done; \
	echo "b0-equiv: writing the reference from the B0 RTL"; \
	$(SYNTH) ref --top tsu $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
		--findings $$work/in/ref.findings -o $$work/in/ref.v $$(cat $(B0_DIR)/files.f); \
	echo "b0-equiv: writing the netlist of $(EQUIV_B0_DB)"; \
	EQUIV_DB=$(EQUIV_B0_DB) EQUIV_NETLIST=$$work/in/net_full.v \
		$(PNR) -threads $(EQUIV_B0_THREADS) -no_init -no_splash -exit tools/equiv_netlist.tcl > $$work/netlist.log 2>&1 \
		|| { tail -n 20 $$work/netlist.log; exit 1; }; \
	python3 tools/remove_port.py scan_out $$work/in/net_full.v $$work/in/net.v; \
	python3 tools/equiv_b0_hints.py $(B0_DIR)/synth/stages $(BUILD)/tsu/synth/stages $$work/in/net.v $$work/in/stages; \
	liberty=$$(printf "'%s', " $(EQUIV_LIBERTY)); \
	sed -e "s#@LIBERTY@#$${liberty%, }#" -e 's#@THREADS@#$(EQUIV_B0_THREADS)#' -e 's#@WALL@#$(EQUIV_WALL_S)#' \
		tools/equiv_job.yaml > $$work/job.yaml; \
	echo "b0-equiv: proving the B0 netlist against the B0 RTL in $$work (limit $(EQUIV_WALL_S) s)"; \
	( cd $$work && $(EQUIV) --config job.yaml; echo $$? > status ) 2>&1 | tee $$work/run.log | grep --line-buffered 'search is at work' || true; \
	status=$$(cat $$work/status 2>/dev/null || echo missing); \
	grep -v 'search is at work' $$work/run.log | grep -i 'verdict\|diagnosis' | cut -c1-400 || true; \
	if [ "$$status" != 0 ]; then echo "b0-equiv: FAILED with exit $$status, log $$work/run.log"; exit 1; fi; \
	echo "b0-equiv: the B0 netlist is equivalent to the B0 RTL"
