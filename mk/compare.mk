# Port comparison of tsu_l4p with tsu_l4p_lp, tsu_l4p_lp_hs and tsu_l4p_lp_hs_ar

# Both revisions run every bench run with a trace of the outputs of tsu bound in, and the traces must agree at every
# clk_core edge. The bind stays out of the design's bench files, because the trace stops any run that names no
# trace file.
COMPARE_DIR := $(BUILD)/l4p_lp_compare
COMPARE_JOBS ?= 4
COMPARE_CPU_OFFSET ?= 0
COMPARE_TRACE := tb_l4p_lp/port_trace.sv
COMPARE_TOP_RTL = $(filter %/tsu.sv,$(call compare_design,design_l4p_lp.json,rtl))
COMPARE_LP_MODELS := $(sort $(wildcard tb_l4p_lp/models/*.sv))
COMPARE_NAMES = $(foreach run,$(BENCH_RUNS),$(subst =,_,$(subst $(comma),_,$(run))))
comma := ,

# The speed grade and its bad copy each run tsu_l4p's reference in a folder of their own, because a comparison
# first removes its reference traces and a parallel make may start every comparison at once.
COMPARE_HS_DIR := $(BUILD)/l4p_lp_hs_compare
COMPARE_HS_BAD_DIR := $(BUILD)/l4p_lp_hs_bad_compare
COMPARE_HS_TOP_RTL = $(filter %/tsu.sv,$(call compare_design,design_l4p_lp_hs.json,rtl))

# tsu_l4p_lp_hs_ar and its bad copy likewise, in folders apart from the speed grade's, whose comparisons may run at
# the same time
COMPARE_AR_DIR := $(BUILD)/l4p_lp_hs_ar_compare
COMPARE_AR_BAD_DIR := $(BUILD)/l4p_lp_hs_ar_bad_compare
COMPARE_AR_TOP_RTL = $(filter %/tsu.sv,$(call compare_design,design_l4p_lp_hs_ar.json,rtl))

# files and defines of a design description
compare_design = $(shell python3 -c 'import json; design = json.load(open("$(1)")); \
  print(" ".join(design["files"] if "$(2)" == "rtl" else design["bench"]["files"] if "$(2)" == "bench" else \
  sorted(set(design["defines"] + design["bench"]["defines"]))))')

# The deliberate change for compare-l4p-lp-bad: the request buffer drops req_ready while it holds any request, not
# only while both entries are full. Sample values are unchanged, but req_ready and the timing that follows from it
# are not.
COMPARE_BAD_FILE := tsu_request.sv
COMPARE_BAD_FROM := req_ready <= ~(head_valid_next & spare_valid_next) & ~close;
COMPARE_BAD_TO := req_ready <= ~(head_valid_next | spare_valid_next) \& ~close;
COMPARE_BAD_RTL := $(COMPARE_DIR)/bad_rtl

# The speed grade may take tsu_request.sv from its own units or from tsu_l4p_lp's, so the bad copy edits whichever
# file its description names.
COMPARE_HS_BAD_SOURCE = $(filter %/$(COMPARE_BAD_FILE),$(call compare_design,design_l4p_lp_hs.json,rtl))
COMPARE_HS_BAD_RTL := $(COMPARE_HS_BAD_DIR)/bad_rtl
COMPARE_HS_BAD_COPY := $(COMPARE_HS_BAD_RTL)/$(COMPARE_BAD_FILE)
COMPARE_AR_BAD_SOURCE = $(filter %/$(COMPARE_BAD_FILE),$(call compare_design,design_l4p_lp_hs_ar.json,rtl))
COMPARE_AR_BAD_RTL := $(COMPARE_AR_BAD_DIR)/bad_rtl
COMPARE_AR_BAD_COPY := $(COMPARE_AR_BAD_RTL)/$(COMPARE_BAD_FILE)

# Write the file list of a revision: $(1) folder, $(2) design description, $(3) extra models, $(4) and $(5) the
# pattern and replacement of an RTL path.
define compare_list
	@mkdir -p $(1)
	@printf '%s\n' $(patsubst $(4),$(5),$(call compare_design,$(2),rtl)) $(BENCH_MODELS) $(3) \
	  $(call compare_design,$(2),bench) $(COMPARE_TRACE) > $(1)/files.f
	@printf '%s\n' $(addprefix +define+,$(call compare_design,$(2),defines)) > $(1)/defines.f
endef

# One rule a revision and run: $(1) revision, $(2) bench run, $(3) folder. A failed run does not stop make, so
# that every run is traced, and the comparison fails it from the log.
define compare_run_rule
$(3)/$(1)/$(subst =,_,$(subst $(comma),_,$(2))).log:
	@args="+$$$$(echo $(2) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	start=$$$$(date +%s.%N); \
	$(SIM) $(SIM_FLAGS) -f $(3)/$(1)/defines.f -f $(3)/$(1)/files.f --top tsu_l4p_tb $$$$args \
	  +port_trace=$$(@:.log=.trace) > $$@ 2>&1; status=$$$$?; \
	echo "- exit status $$$$status" >> $$@; \
	seconds=$$$$(echo "$$$$(date +%s.%N) - $$$$start" | bc); \
	last=$$$$(grep -v '^- ' $$@ | tail -n 1); \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$@; then \
	  printf '%-12s %-36s PASS %6.2f s\n' $(1) "$$$$args" $$$$seconds; \
	else \
	  printf '%-12s %-36s FAIL %6.2f s  see %s\n' $(1) "$$$$args" $$$$seconds $$@; \
	fi
endef

$(foreach revision,l4p l4p_lp l4p_lp_bad,$(foreach run,$(BENCH_RUNS),\
  $(eval $(call compare_run_rule,$(revision),$(run),$(COMPARE_DIR)))))
$(foreach revision,l4p l4p_lp_hs,$(foreach run,$(BENCH_RUNS),\
  $(eval $(call compare_run_rule,$(revision),$(run),$(COMPARE_HS_DIR)))))
$(foreach revision,l4p l4p_lp_hs_bad,$(foreach run,$(BENCH_RUNS),\
  $(eval $(call compare_run_rule,$(revision),$(run),$(COMPARE_HS_BAD_DIR)))))
$(foreach revision,l4p l4p_lp_hs_ar,$(foreach run,$(BENCH_RUNS),\
  $(eval $(call compare_run_rule,$(revision),$(run),$(COMPARE_AR_DIR)))))
$(foreach revision,l4p l4p_lp_hs_ar_bad,$(foreach run,$(BENCH_RUNS),\
  $(eval $(call compare_run_rule,$(revision),$(run),$(COMPARE_AR_BAD_DIR)))))

compare_logs = $(foreach revision,$(1),$(addprefix $(2)/$(revision)/,$(addsuffix .log,$(COMPARE_NAMES))))

# Run both revisions, $(COMPARE_JOBS) simulations at a time, and compare reference $(1) with candidate $(2) in
# folder $(3), reading the outputs of tsu from $(4). The simulator runs more than one thread, so the runs are also
# held to $(COMPARE_JOBS) of the processors that make may use, from the first by default. Comparisons that run side
# by side take different processors through COMPARE_CPU_OFFSET, which stops short of the last ones.
define compare_revisions
	@rm -rf $(3)/$(1)/*.log $(3)/$(1)/*.trace $(3)/$(2)/*.log $(3)/$(2)/*.trace
	@echo "compare: $(words $(BENCH_RUNS)) runs of $(1) and $(2), $(COMPARE_JOBS) at a time"
	@start=$$(date +%s.%N); \
	processors=$$(python3 -c 'import os; cpus = sorted(os.sched_getaffinity(0)); \
	  first = max(0, min($(COMPARE_CPU_OFFSET), len(cpus) - $(COMPARE_JOBS))); \
	  print(",".join(map(str, cpus[first:first + $(COMPARE_JOBS)])))'); \
	echo "compare: on processors $$processors"; \
	taskset -c $$processors $(MAKE) --no-print-directory -j $(COMPARE_JOBS) $(call compare_logs,$(1) $(2),$(3)); \
	echo "compare: simulations took $$(echo "$$(date +%s.%N) - $$start" | bc) s"
	@start=$$(date +%s.%N); \
	python3 scripts/compare_ports.py --rtl $(4) --top tsu $(3)/$(1) $(3)/$(2) \
	  $(COMPARE_NAMES) > $(3)/$(2).txt; status=$$?; \
	cat $(3)/$(2).txt; \
	echo "compare: comparison took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	echo $$status > $(3)/$(2).status
endef

.PHONY: compare-l4p-lp-lists
compare-l4p-lp-lists: b0-rtl
	$(call compare_list,$(COMPARE_DIR)/l4p,design_l4p.json,,%,%)
	$(call compare_list,$(COMPARE_DIR)/l4p_lp,design_l4p_lp.json,$(COMPARE_LP_MODELS),%,%)

# tsu_l4p_lp against tsu_l4p: every output equal at every edge of every run
.PHONY: compare-l4p-lp
compare-l4p-lp: compare-l4p-lp-lists
	$(call compare_revisions,l4p,l4p_lp,$(COMPARE_DIR),$(COMPARE_TOP_RTL))
	@[ "$$(cat $(COMPARE_DIR)/l4p_lp.status)" = 0 ]

# A copy of the tsu_l4p_lp RTL with the deliberate change must differ at the ports. The target passes only when the
# comparison finds port differences with every run complete (status 1), not when it cannot compare (status 2).
# It runs tsu_l4p's reference runs again in the same folder, so it waits for compare-l4p-lp, which a parallel make
# would otherwise run beside it and rob of its reference traces.
.PHONY: compare-l4p-lp-bad
compare-l4p-lp-bad: compare-l4p-lp-lists | compare-l4p-lp
	@rm -rf $(COMPARE_BAD_RTL); mkdir -p $(COMPARE_BAD_RTL)
	@cp rtl/l4p_lp/*.sv $(COMPARE_BAD_RTL)/
	@sed -i 's/$(COMPARE_BAD_FROM)/$(COMPARE_BAD_TO)/' $(COMPARE_BAD_RTL)/$(COMPARE_BAD_FILE)
	@if cmp -s rtl/l4p_lp/$(COMPARE_BAD_FILE) $(COMPARE_BAD_RTL)/$(COMPARE_BAD_FILE); then \
	  echo "compare-l4p-lp-bad: FAIL, the change found no line to edit in rtl/l4p_lp/$(COMPARE_BAD_FILE)"; exit 1; fi
	@diff rtl/l4p_lp/$(COMPARE_BAD_FILE) $(COMPARE_BAD_RTL)/$(COMPARE_BAD_FILE) || true
	$(call compare_list,$(COMPARE_DIR)/l4p_lp_bad,design_l4p_lp.json,$(COMPARE_LP_MODELS),rtl/l4p_lp/%,$(COMPARE_BAD_RTL)/%)
	$(call compare_revisions,l4p,l4p_lp_bad,$(COMPARE_DIR),$(COMPARE_TOP_RTL))
	@status=$$(cat $(COMPARE_DIR)/l4p_lp_bad.status); \
	if [ "$$status" = 1 ]; then echo "compare-l4p-lp-bad: PASS, the changed revision differs at the ports"; \
	else echo "compare-l4p-lp-bad: FAIL, comparison status $$status where port differences (1) were expected"; \
	  exit 1; fi

# tsu_l4p_lp_hs against tsu_l4p: every output equal at every edge of every run
.PHONY: compare-l4p-lp-hs
compare-l4p-lp-hs: b0-rtl
	$(call compare_list,$(COMPARE_HS_DIR)/l4p,design_l4p.json,,%,%)
	$(call compare_list,$(COMPARE_HS_DIR)/l4p_lp_hs,design_l4p_lp_hs.json,$(COMPARE_LP_MODELS),%,%)
	$(call compare_revisions,l4p,l4p_lp_hs,$(COMPARE_HS_DIR),$(COMPARE_HS_TOP_RTL))
	@[ "$$(cat $(COMPARE_HS_DIR)/l4p_lp_hs.status)" = 0 ]

# The speed grade's copy with the same deliberate change, which must give port differences (status 1)
.PHONY: compare-l4p-lp-hs-bad
compare-l4p-lp-hs-bad: b0-rtl
	@if [ $(words $(COMPARE_HS_BAD_SOURCE)) != 1 ]; then \
	  echo "compare-l4p-lp-hs-bad: FAIL, design_l4p_lp_hs.json names $(words $(COMPARE_HS_BAD_SOURCE)) files" \
	    "$(COMPARE_BAD_FILE) where exactly one was expected"; exit 1; fi

# copy the request buffer and change it
	@rm -rf $(COMPARE_HS_BAD_RTL); mkdir -p $(COMPARE_HS_BAD_RTL)
	@cp $(COMPARE_HS_BAD_SOURCE) $(COMPARE_HS_BAD_RTL)/
	@sed -i 's/$(COMPARE_BAD_FROM)/$(COMPARE_BAD_TO)/' $(COMPARE_HS_BAD_COPY)
	@if cmp -s $(COMPARE_HS_BAD_SOURCE) $(COMPARE_HS_BAD_COPY); then \
	  echo "compare-l4p-lp-hs-bad: FAIL, the change found no line to edit in $(COMPARE_HS_BAD_SOURCE)"; exit 1; fi
	@echo "compare-l4p-lp-hs-bad: changed copy of $(COMPARE_HS_BAD_SOURCE)"
	@diff $(COMPARE_HS_BAD_SOURCE) $(COMPARE_HS_BAD_COPY) || true

# list both revisions, the candidate with the changed copy in place
	$(call compare_list,$(COMPARE_HS_BAD_DIR)/l4p,design_l4p.json,,%,%)
	$(call compare_list,$(COMPARE_HS_BAD_DIR)/l4p_lp_hs_bad,design_l4p_lp_hs.json,$(COMPARE_LP_MODELS),$(COMPARE_HS_BAD_SOURCE),$(COMPARE_HS_BAD_COPY))
	@grep -qx '$(COMPARE_HS_BAD_COPY)' $(COMPARE_HS_BAD_DIR)/l4p_lp_hs_bad/files.f || \
	  { echo "compare-l4p-lp-hs-bad: FAIL, the file list does not name the changed copy"; exit 1; }

# run and compare
	$(call compare_revisions,l4p,l4p_lp_hs_bad,$(COMPARE_HS_BAD_DIR),$(COMPARE_HS_TOP_RTL))
	@status=$$(cat $(COMPARE_HS_BAD_DIR)/l4p_lp_hs_bad.status); \
	if [ "$$status" = 1 ]; then echo "compare-l4p-lp-hs-bad: PASS, the changed revision differs at the ports"; \
	else echo "compare-l4p-lp-hs-bad: FAIL, comparison status $$status where port differences (1) were expected"; \
	  exit 1; fi

# tsu_l4p_lp_hs_ar against tsu_l4p: every output equal at every edge of every run
.PHONY: compare-l4p-lp-hs-ar
compare-l4p-lp-hs-ar: b0-rtl
	$(call compare_list,$(COMPARE_AR_DIR)/l4p,design_l4p.json,,%,%)
	$(call compare_list,$(COMPARE_AR_DIR)/l4p_lp_hs_ar,design_l4p_lp_hs_ar.json,$(COMPARE_LP_MODELS),%,%)
	$(call compare_revisions,l4p,l4p_lp_hs_ar,$(COMPARE_AR_DIR),$(COMPARE_AR_TOP_RTL))
	@[ "$$(cat $(COMPARE_AR_DIR)/l4p_lp_hs_ar.status)" = 0 ]

# Its copy with the same deliberate change, which must give port differences (status 1)
.PHONY: compare-l4p-lp-hs-ar-bad
compare-l4p-lp-hs-ar-bad: b0-rtl
	@if [ $(words $(COMPARE_AR_BAD_SOURCE)) != 1 ]; then \
	  echo "compare-l4p-lp-hs-ar-bad: FAIL, design_l4p_lp_hs_ar.json names $(words $(COMPARE_AR_BAD_SOURCE)) files" \
	    "$(COMPARE_BAD_FILE) where exactly one was expected"; exit 1; fi

# copy the request buffer and change it
	@rm -rf $(COMPARE_AR_BAD_RTL); mkdir -p $(COMPARE_AR_BAD_RTL)
	@cp $(COMPARE_AR_BAD_SOURCE) $(COMPARE_AR_BAD_RTL)/
	@sed -i 's/$(COMPARE_BAD_FROM)/$(COMPARE_BAD_TO)/' $(COMPARE_AR_BAD_COPY)
	@if cmp -s $(COMPARE_AR_BAD_SOURCE) $(COMPARE_AR_BAD_COPY); then \
	  echo "compare-l4p-lp-hs-ar-bad: FAIL, the change found no line to edit in $(COMPARE_AR_BAD_SOURCE)"; exit 1; fi
	@echo "compare-l4p-lp-hs-ar-bad: changed copy of $(COMPARE_AR_BAD_SOURCE)"
	@diff $(COMPARE_AR_BAD_SOURCE) $(COMPARE_AR_BAD_COPY) || true

# list both revisions, the candidate with the changed copy in place
	$(call compare_list,$(COMPARE_AR_BAD_DIR)/l4p,design_l4p.json,,%,%)
	$(call compare_list,$(COMPARE_AR_BAD_DIR)/l4p_lp_hs_ar_bad,design_l4p_lp_hs_ar.json,$(COMPARE_LP_MODELS),$(COMPARE_AR_BAD_SOURCE),$(COMPARE_AR_BAD_COPY))
	@grep -qx '$(COMPARE_AR_BAD_COPY)' $(COMPARE_AR_BAD_DIR)/l4p_lp_hs_ar_bad/files.f || \
	  { echo "compare-l4p-lp-hs-ar-bad: FAIL, the file list does not name the changed copy"; exit 1; }

# run and compare
	$(call compare_revisions,l4p,l4p_lp_hs_ar_bad,$(COMPARE_AR_BAD_DIR),$(COMPARE_AR_TOP_RTL))
	@status=$$(cat $(COMPARE_AR_BAD_DIR)/l4p_lp_hs_ar_bad.status); \
	if [ "$$status" = 1 ]; then echo "compare-l4p-lp-hs-ar-bad: PASS, the changed revision differs at the ports"; \
	else echo "compare-l4p-lp-hs-ar-bad: FAIL, comparison status $$status where port differences (1) were expected"; \
	  exit 1; fi
