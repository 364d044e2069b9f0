# Full-frame performance runs of tsu_l4 and tsu_l4p

include tools/perf.mk

PERF_DIR := $(BUILD)/perf
PERF_JOBS ?= 6
PERF_BUILD_JOBS := 3
PERF_TIMEOUT := 2400
PERF_LATENCIES := 0 16 32 64
PERF_ORDERS := tiled16 scan tiled8 tiled32 tiled64
PERF_HARNESS := tests/perf/tsu_perf_top.sv tests/perf/tsu_perf.cpp
PERF_MODELS := tb/tsu_ref_pkg.sv $(sort $(wildcard tb/models/*.sv))
PERF_A0_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PERF_L4P_RTL := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design_l4p.json"))["files"] if not f.startswith("build/")))')

# Models: l4 is tsu_l4 (the B0 RTL at four lanes), l4p is tsu_l4p, l3 is the B0 RTL at three lanes.
# Every order runs on both derivatives, the headline order also at three lanes. The longest runs start first.
PERF_FIRST := $(foreach latency,64 32 16 0,l4p-scan-n$(latency))
PERF_CASES := $(PERF_FIRST) $(filter-out $(PERF_FIRST),$(foreach model,l4p l4,$(foreach order,$(PERF_ORDERS), \
  $(foreach latency,$(PERF_LATENCIES),$(model)-$(order)-n$(latency))))) $(foreach latency,$(PERF_LATENCIES),l3-tiled16-n$(latency))
PERF_RESULTS := $(foreach case,$(PERF_CASES),$(PERF_DIR)/$(case)/result.txt)

# The band of the derivative's bench: pixel rows and columns of the frame, 16 x 16 pixel tiles, N = 32
PERF_BAND_X ?= 0
PERF_BAND_Y ?= 1072
PERF_BAND_WIDTH ?= 3840
PERF_BAND_HEIGHT ?= 16
PERF_BAND := band-x$(PERF_BAND_X)-y$(PERF_BAND_Y)-w$(PERF_BAND_WIDTH)-h$(PERF_BAND_HEIGHT)
PERF_BAND_RESULTS := $(foreach model,l4 l4p,$(PERF_DIR)/$(model)-$(PERF_BAND)/result.txt)

.PHONY: perf perf-runs perf-band perf-selftest

perf:
	@rm -f $(PERF_DIR)/perf_4k.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(PERF_JOBS) perf-runs || exit 1; \
	echo "perf: runs took $$(( $$(date +%s) - start )) s"
	python3 tests/perf/perf_table.py --rtl-files $(foreach model,l4 l4p l3,$(PERF_DIR)/model-$(model)/files.f) \
	  --output $(PERF_DIR)/perf_4k.txt $(PERF_RESULTS)

perf-runs: $(PERF_RESULTS)

# B0 RTL: the A0 RTL patched in a folder of its own
$(PERF_DIR)/b0/files.f: $(PERF_A0_RTL) eco/b0.patch design.json mk/perf.mk
	@rm -rf $(@D); mkdir -p $(@D)/rtl
	cp $(PERF_A0_RTL) $(@D)/rtl/
	patch --batch --fuzz=0 --no-backup-if-mismatch -p1 -d $(@D) < eco/b0.patch
	printf '%s\n' $(addprefix $(abspath $(@D))/,$(PERF_A0_RTL)) > $@

# tsu_l4p: its design's file list, with the B0 files taken from the folder above
$(PERF_DIR)/l4p/files.f: $(PERF_DIR)/b0/files.f $(PERF_L4P_RTL) design_l4p.json mk/perf.mk
	@mkdir -p $(@D)
	python3 -c 'import json, sys; [print(sys.argv[1] + name[len("build/b0"):] if name.startswith("build/b0/") \
	  else sys.argv[2] + "/" + name) for name in json.load(open("design_l4p.json"))["files"]]' \
	  $(abspath $(PERF_DIR)/b0) $(CURDIR) > $@.new
	@missing=$$(for name in $$(cat $@.new); do test -f $$name || echo $$name; done); \
	  if [ -n "$$missing" ]; then echo "perf: FAIL tsu_l4p files missing: $$missing"; rm -f $@.new; exit 1; fi
	echo "+define+TSU_PERF_LOOKAHEAD" >> $@.new
	mv $@.new $@

# one model for each RTL and lane count
$(PERF_DIR)/model-l3/tsu_perf $(PERF_DIR)/model-l4/tsu_perf: $(PERF_DIR)/model-l%/tsu_perf: \
    $(PERF_DIR)/b0/files.f $(PERF_HARNESS) $(PERF_MODELS) tools/perf.mk
	@rm -rf $(@D); mkdir -p $(@D)
	@cp $< $(@D)/files.f
	@printf '%s\n' $(abspath $(PERF_MODELS) $(PERF_HARNESS)) >> $(@D)/files.f
	@echo "perf: building the $* lane B0 model"
	$(call PERF_BUILD,$(@D),$*,$(@D)/files.f) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	python3 tests/perf/perf_table.py --digest $(@D)/files.f > $(@D)/rtl_digest.txt

$(PERF_DIR)/model-l4p/tsu_perf: $(PERF_DIR)/l4p/files.f $(PERF_HARNESS) $(PERF_MODELS) tools/perf.mk
	@rm -rf $(@D); mkdir -p $(@D)
	@cp $< $(@D)/files.f
	@printf '%s\n' $(abspath $(PERF_MODELS) $(PERF_HARNESS)) >> $(@D)/files.f
	@echo "perf: building the tsu_l4p model"
	$(call PERF_BUILD,$(@D),4,$(@D)/files.f) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	python3 tests/perf/perf_table.py --digest $(@D)/files.f > $(@D)/rtl_digest.txt

# Run one case, named MODEL-ORDER-nLATENCY or MODEL-band-xX-yY-wWIDTH-hHEIGHT. The result only stands when the
# run passes.
perf_word = $(word $(1),$(subst -, ,$(2)))
perf_order = $(if $(filter scan,$(1)),+order=scan,+order=tiled +tile=$(patsubst tiled%,%,$(1)))
perf_plusargs = $(if $(filter band,$(call perf_word,1,$(1))), \
  +order=tiled +tile=16 +latency=32 +band_x=$(patsubst x%,%,$(call perf_word,2,$(1))) \
  +band_y=$(patsubst y%,%,$(call perf_word,3,$(1))) +band_width=$(patsubst w%,%,$(call perf_word,4,$(1))) \
  +band_height=$(patsubst h%,%,$(call perf_word,5,$(1))), \
  $(call perf_order,$(call perf_word,1,$(1))) +latency=$(patsubst n%,%,$(call perf_word,2,$(1))))
define perf_case
	@rm -f $@ $(@D)/rtl_digest.txt; mkdir -p $(@D)
	@echo "perf: $(notdir $(@D)) started"
	@start=$$(date +%s); \
	timeout $(PERF_TIMEOUT) $(call PERF_RUN,$<,$(strip $(call perf_plusargs,$*)) +result=$@.new) > $(@D)/run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(@D)/run.log)" = "PERF PASS" ] && grep -q ' verdict=PASS$$' $@.new; then \
	  echo $$seconds > $(@D)/seconds.txt; cp $(<D)/rtl_digest.txt $(@D)/; mv $@.new $@; echo "perf: $(notdir $(@D)) PASS in $$seconds s"; \
	else \
	  echo "perf: $(notdir $(@D)) FAIL (exit $$status) in $$seconds s, see $(@D)/run.log"; tail -n 5 $(@D)/run.log; exit 1; \
	fi
endef

$(PERF_DIR)/l3-%/result.txt: $(PERF_DIR)/model-l3/tsu_perf
	$(perf_case)

$(PERF_DIR)/l4-%/result.txt: $(PERF_DIR)/model-l4/tsu_perf
	$(perf_case)

$(PERF_DIR)/l4p-%/result.txt: $(PERF_DIR)/model-l4p/tsu_perf
	$(perf_case)

# The band against the full frame at 16 x 16 pixel tiles and N = 32
PERF_BAND_FRAMES := $(foreach model,l4 l4p,$(PERF_DIR)/$(model)-tiled16-n32/result.txt)

perf-band: $(PERF_BAND_FRAMES) $(PERF_BAND_RESULTS)
	python3 tests/perf/perf_band.py --frame $(PERF_BAND_FRAMES) --band $(PERF_BAND_RESULTS) --output $(PERF_DIR)/perf_band.txt

# Mutants of the RTL that the harness must fail, and bad result files that the table must refuse
PERF_SELF := $(PERF_DIR)/selftest
PERF_SELF_MODELS ?= l4 l4p
PERF_SELF_FRAME := +order=tiled +tile=16 +width=64 +height=64 +latency=4 +idle_limit=2000
PERF_SELF_BAND := +band_x=16 +band_y=16 +band_width=40 +band_height=32

.PHONY: $(addprefix perf-selftest-,l4 l4p)

perf-selftest: $(addprefix perf-selftest-,$(PERF_SELF_MODELS))
	@rm -rf $(PERF_SELF)/table; mkdir -p $(PERF_SELF)/table
	@for model in $(PERF_SELF_MODELS); do \
	  mkdir -p $(PERF_SELF)/table/$$model; cp $(PERF_SELF)/$$model/control/result.txt $(PERF_SELF)/table/$$model/; \
	  cp $(PERF_DIR)/model-$$model/rtl_digest.txt $(PERF_SELF)/table/$$model/; \
	done
	@for case in failed values other wait stale; do cp -r $(PERF_SELF)/table/l4 $(PERF_SELF)/table/$$case; done
	@sed -i 's/verdict=PASS/verdict=FAIL/' $(PERF_SELF)/table/failed/result.txt
	@sed -i 's/ value_errors=0 / value_errors=1 /' $(PERF_SELF)/table/values/result.txt
	@sed -i 's/ latency=4 / latency=5 /; s/checksum=[0-9a-f]*/checksum=0000000000000000/' $(PERF_SELF)/table/other/result.txt
	@sed -i 's/ derivative=tsu_l4 / derivative=tsu_l4p /; s/ max_beat_wait=[0-9]* / max_beat_wait=5 /' \
	  $(PERF_SELF)/table/wait/result.txt
	@echo 0000000000000000 > $(PERF_SELF)/table/stale/rtl_digest.txt
	@for inputs in failed values missing "l4 other" wait stale; do \
	  log=$(PERF_SELF)/table/$$(echo $$inputs | tr ' ' '_').log; \
	  if python3 tests/perf/perf_table.py --rtl-files $(foreach model,$(PERF_SELF_MODELS),$(PERF_DIR)/model-$(model)/files.f) \
	       --output $(PERF_SELF)/table/table.txt \
	       $$(for input in $$inputs; do echo $(PERF_SELF)/table/$$input/result.txt; done) > $$log 2>&1; then \
	    echo "perf selftest: FAIL the table takes $$inputs"; exit 1; \
	  fi; \
	  echo "perf selftest: the table refuses $$inputs: $$(tail -n 1 $$log)"; \
	done
	@python3 tests/perf/perf_table.py --rtl-files $(foreach model,$(PERF_SELF_MODELS),$(PERF_DIR)/model-$(model)/files.f) \
	  --output $(PERF_SELF)/table/table.txt $(foreach model,$(PERF_SELF_MODELS),$(PERF_SELF)/table/$(model)/result.txt) \
	  > $(PERF_SELF)/table/good.log 2>&1 \
	  || { echo "perf selftest: FAIL the table refuses the good runs"; tail -n 1 $(PERF_SELF)/table/good.log; exit 1; }
	@echo "perf selftest: the table takes the good runs of $(PERF_SELF_MODELS)"
	@for inputs in "control band" "band band" "control control"; do \
	  set -- $$inputs; log=$(PERF_SELF)/table/band_$$1_$$2.log; \
	  if python3 tests/perf/perf_band.py --derivative tsu_l4 --frame $(PERF_SELF)/l4/$$1/result.txt \
	       --band $(PERF_SELF)/l4/$$2/result.txt --output $(PERF_SELF)/table/band.txt > $$log 2>&1; then \
	    echo "perf selftest: FAIL the band check takes $$1 against $$2"; exit 1; \
	  fi; \
	  echo "perf selftest: the band check refuses $$1 against $$2: $$(tail -n 1 $$log)"; \
	done
	@echo "perf selftest: PASS"

$(addprefix perf-selftest-,l4 l4p): perf-selftest-%: $(PERF_DIR)/model-%/tsu_perf
	@rm -rf $(PERF_SELF)/$*; mkdir -p $(PERF_SELF)/$*/control $(PERF_SELF)/$*/band $(PERF_SELF)/$*/outside
	@$(call PERF_RUN,$<,$(PERF_SELF_FRAME) +result=$(PERF_SELF)/$*/control/result.txt) \
	  > $(PERF_SELF)/$*/control/run.log 2>&1 || { echo "perf selftest: FAIL $* the unchanged RTL fails"; exit 1; }
	@echo "perf selftest: $* the unchanged RTL passes"
	@$(call PERF_RUN,$<,$(PERF_SELF_FRAME) $(PERF_SELF_BAND) +result=$(PERF_SELF)/$*/band/result.txt) \
	  > $(PERF_SELF)/$*/band/run.log 2>&1 \
	  && grep -q ' band_x=16 band_y=16 band_width=40 band_height=32 samples=1280 .* verdict=PASS$$' $(PERF_SELF)/$*/band/run.log \
	  || { echo "perf selftest: FAIL $* the band run fails"; exit 1; }
	@echo "perf selftest: $* a band of 40 x 32 pixels passes"
	@if $(call PERF_RUN,$<,$(PERF_SELF_FRAME) +band_y=56 +band_height=16) > $(PERF_SELF)/$*/outside/run.log 2>&1 \
	  || ! grep -q 'ERROR bad frame, band or latency' $(PERF_SELF)/$*/outside/run.log; then \
	  echo "perf selftest: FAIL $* takes a band outside the frame"; exit 1; fi
	@echo "perf selftest: $* a band outside the frame is refused"
	@for mutant in $$(python3 tests/perf/perf_mutate.py --model $* --list); do \
	  folder=$(PERF_SELF)/$*/$$mutant; \
	  python3 tests/perf/perf_mutate.py $$mutant --model $* --files $(PERF_DIR)/model-$*/files.f --into $$folder \
	    > /dev/null || exit 1; \
	  $(call PERF_BUILD,$$folder/model,$(if $(filter l3,$*),3,4),$$folder/files.f) > $$folder/build.log 2>&1 \
	    || { echo "perf selftest: FAIL $* mutant $$mutant does not build"; exit 1; }; \
	  $(call PERF_RUN,$$folder/model/tsu_perf,$(PERF_SELF_FRAME)) > $$folder/run.log 2>&1; status=$$?; \
	  expect=$$(python3 tests/perf/perf_mutate.py $$mutant --model $* --expect); \
	  if [ $$status -ne 0 ] && grep -qF "$$expect" $$folder/run.log && [ "$$(tail -n 1 $$folder/run.log)" = "PERF FAIL" ]; then \
	    echo "perf selftest: $* mutant $$mutant fails as it must (exit $$status, $$expect)"; \
	  else \
	    echo "perf selftest: FAIL $* mutant $$mutant was not caught (exit $$status), see $$folder/run.log"; exit 1; \
	  fi; \
	done
