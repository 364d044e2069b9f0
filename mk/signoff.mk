# Sign-off of A0, B0, the derivatives tsu_l4, tsu_l4p and tsu_l4p_lp, the speed grade tsu_l4p_lp_hs and its smaller
# outline tsu_l4p_lp_hs_ar from a clean checkout

SIGNOFF_THREADS ?= 8
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_REVISIONS := a0 b0 l4 l4p l4p-lp l4p-lp-hs l4p-lp-hs-ar

.PHONY: signoff signoff-inputs signoff-handoff b0-synth $(SIGNOFF_REVISIONS:%=signoff-%) \
	$(SIGNOFF_REVISIONS:%=signoff-%-run) $(SIGNOFF_REVISIONS:%=signoff-%-checks)

# Run the sign-off command with the release bars and accept only SIGNOFF PASS
# Arguments: configuration and output folder. The exit status goes through a file because the output is shown
# while it runs.
# A run takes up to 30 GB, so no more than three may share the machine. Each run holds a lock on one of three slot
# files while it runs, and waits while all three are held.
SIGNOFF_SLOTS := 1 2 3

define signoff_release
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(2).status
	@slot=; while [ -z "$$slot" ]; do \
		for number in $(SIGNOFF_SLOTS); do \
			exec 9>> $(SIGNOFF_DIR)/slot$$number.lock; \
			if flock -n 9; then slot=$$number; break; fi; \
		done; \
		if [ -z "$$slot" ]; then \
			[ -n "$$waited" ] || echo "signoff: $(1) waits for a free slot"; waited=1; sleep 20; \
		fi; \
	done; \
	echo "signoff: $(1) runs in slot $$slot"; \
	( signoff run $(1) -j $(SIGNOFF_THREADS) --release --out $(2) 9>&-; echo $$? > $(2).status ) 2>&1 | tee $(2).log
	@status=$$(cat $(2).status 2>/dev/null || echo missing); verdict=$$(tail -n 1 $(2).log); \
	case "$$status $$verdict" in \
	"0 SIGNOFF PASS"*) echo "signoff: $(1) ended with $$verdict" ;; \
	*) echo "signoff: $(1) FAILED (exit status $$status, last line '$$verdict')"; exit 1 ;; \
	esac
endef

# Release schedule
# The seven runs go in three chains, the three shortest together: A0, B0 and tsu_l4 (1,874, 1,722 and 1,830 s in
# release 1.4), tsu_l4p and then tsu_l4p_lp_hs, and tsu_l4p_lp and then tsu_l4p_lp_hs_ar. A chain's first layout
# is built at the start. The others are built one after another behind A0's, while the first runs go on, so that
# each chain starts its next run as soon as the last ends. A revision's own checks run beside the chain's next run.
# The hand-off views start when the two shorter chains have ended, and the power report when every run has.
# Every node calls make without parallel jobs, so that each part runs in order as it does alone.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-inputs || exit 1; \
	$(MAKE) --no-print-directory -j 8 --output-sync=target schedule SIGNOFF_THREADS=5 || exit 1; \
	$(MAKE) --no-print-directory power-report || exit 1; \
	echo "signoff: A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs, tsu_l4p_lp_hs_ar and their hand-off views" \
		"passed in $$(( $$(date +%s) - start )) s"

# Inputs that more than one revision reads are built once, before any node starts. The B0 RTL is one: its rule
# empties build/b0/rtl before it copies, and two tracks that built it at once left one of them without the folder.
# Every other output of the schedule is written by exactly one node. A layout's stamps, whose check writes a
# temporary file beside each, are checked only by the nodes of its own revision, which follow one another.
signoff-inputs: b0-rtl

.PHONY: schedule schedule-handoff $(SIGNOFF_REVISIONS:%=schedule-layout-%) $(SIGNOFF_REVISIONS:%=schedule-run-%) \
	$(SIGNOFF_REVISIONS:%=schedule-checks-%)

schedule: $(SIGNOFF_REVISIONS:%=schedule-checks-%) schedule-handoff

# layouts
SIGNOFF_LAYOUT_a0 := finish
SIGNOFF_LAYOUT_b0 := b0-synth b0-eco b0-gds
SIGNOFF_LAYOUT_l4 := l4-finish
SIGNOFF_LAYOUT_l4p := l4p-finish
SIGNOFF_LAYOUT_l4p-lp := l4p-lp-finish
SIGNOFF_LAYOUT_l4p-lp-hs := l4p-lp-hs-finish
SIGNOFF_LAYOUT_l4p-lp-hs-ar := l4p-lp-hs-ar-finish

$(SIGNOFF_REVISIONS:%=schedule-layout-%): schedule-layout-%: signoff-inputs
	$(MAKE) --no-print-directory -j 1 $(SIGNOFF_LAYOUT_$*)

schedule-layout-b0: schedule-layout-a0
schedule-layout-l4p-lp-hs: schedule-layout-b0
schedule-layout-l4p-lp-hs-ar: schedule-layout-l4p-lp-hs
schedule-layout-l4: schedule-layout-l4p-lp-hs-ar

# sign-off runs in three chains
$(SIGNOFF_REVISIONS:%=schedule-run-%): schedule-run-%: schedule-layout-%
	$(MAKE) --no-print-directory -j 1 signoff-$*-run

schedule-run-b0: schedule-run-a0
schedule-run-l4: schedule-run-b0
schedule-run-l4p-lp-hs: schedule-run-l4p
schedule-run-l4p-lp-hs-ar: schedule-run-l4p-lp

# own checks
# The cell area table of tsu_l4p_lp_hs_ar reads the speed grade's layout too.
$(SIGNOFF_REVISIONS:%=schedule-checks-%): schedule-checks-%: schedule-run-%
	$(MAKE) --no-print-directory -j 1 signoff-$*-checks

schedule-checks-l4p-lp-hs-ar: schedule-layout-l4p-lp-hs

# hand-off views and reports, once every layout stands and two chains have ended
schedule-handoff: $(SIGNOFF_REVISIONS:%=schedule-layout-%) schedule-run-l4p-lp-hs schedule-run-l4p-lp-hs-ar
	$(MAKE) --no-print-directory -j 1 signoff-handoff

# Each revision alone: the layout and the sign-off command, then the own checks
$(SIGNOFF_REVISIONS:%=signoff-%): signoff-%: signoff-%-run .WAIT signoff-%-checks

# A0: the flow, the sign-off command and the own checks
signoff-a0-run: finish
	@echo "signoff: A0, every check of the sign-off command"
	$(call signoff_release,signoff/tsu.toml,$(SIGNOFF_DIR)/release_tsu)

signoff-a0-checks:
	@echo "signoff: A0, the project's own checks"
	$(MAKE) --no-print-directory checks check-xcheck-bad check-floorplan check-floorplan-final scan-en-timing-a0

# B0: the edit on the A0 database, the sign-off command and the own checks
# The edit reads whatever A0 layout stands and never starts A0's flow.
b0-synth: $(B0_DIR)/synth/stages/hints.lec

signoff-b0-run:
	@echo "signoff: B0, the patched RTL, its synthesis and the edit on the A0 database"
	$(MAKE) --no-print-directory b0-rtl b0-synth b0-eco b0-gds
	@echo "signoff: B0, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_b0.toml,$(SIGNOFF_DIR)/release_tsu_b0)

signoff-b0-checks:
	@echo "signoff: B0, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=b0
	$(MAKE) --no-print-directory check-floorplan-b0 b0-equiv bench-b0 proof-mutant23 scan-en-timing-b0

# The derivative tsu_l4: its flow, the sign-off command, the own checks, the equivalence and the latency runs
signoff-l4-run:
	@echo "signoff: tsu_l4, the B0 RTL at four lanes and its layout"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4-finish
	@echo "signoff: tsu_l4, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4.toml,$(SIGNOFF_DIR)/release_tsu_l4)

signoff-l4-checks:
	@echo "signoff: tsu_l4, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4
	$(MAKE) --no-print-directory check-floorplan-l4 l4-equiv latency-l4 scan-en-timing-l4

# The derivative tsu_l4p: its flow, the sign-off command, the own checks, the equivalence and its SRAM clock table
signoff-l4p-run:
	@echo "signoff: tsu_l4p, the B0 RTL at four lanes with its own front end, and its layout"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-finish
	@echo "signoff: tsu_l4p, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p.toml,$(SIGNOFF_DIR)/release_tsu_l4p)

signoff-l4p-checks:
	@echo "signoff: tsu_l4p, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p
	$(MAKE) --no-print-directory check-floorplan-l4p l4p-equiv proof-l4p-mutant27 bench-l4p-premise \
		$(BUILD)/tsu_l4p/checks/sram_clock_table.txt scan-en-timing-l4p

# The derivative tsu_l4p_lp: its flow, the sign-off command, the own checks, the equivalence and the port
# comparison with tsu_l4p
signoff-l4p-lp-run:
	@echo "signoff: tsu_l4p_lp, tsu_l4p's RTL with gated clocks, and its layout in tsu_l4p's outline and pins"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-lp-finish
	@echo "signoff: tsu_l4p_lp, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p_lp.toml,$(SIGNOFF_DIR)/release_tsu_l4p_lp)

signoff-l4p-lp-checks:
	@echo "signoff: tsu_l4p_lp, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p-lp
	$(MAKE) --no-print-directory check-floorplan-l4p-lp l4p-lp-equiv compare-l4p-lp compare-l4p-lp-bad \
		proof-l4p-lp-mutant27 bench-l4p-lp-premise $(BUILD)/tsu_l4p_lp/checks/sram_clock_table.txt scan-en-timing-l4p-lp

# The speed grade tsu_l4p_lp_hs: its flow, the sign-off command, the own checks, the equivalence and the port
# comparison with tsu_l4p
signoff-l4p-lp-hs-run:
	@echo "signoff: tsu_l4p_lp_hs, tsu_l4p_lp at 1.30 GHz, and its layout in tsu_l4p's outline and pins"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-lp-hs-finish
	@echo "signoff: tsu_l4p_lp_hs, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p_lp_hs.toml,$(SIGNOFF_DIR)/release_tsu_l4p_lp_hs)

signoff-l4p-lp-hs-checks:
	@echo "signoff: tsu_l4p_lp_hs, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p-lp-hs
	$(MAKE) --no-print-directory check-floorplan-l4p-lp-hs l4p-lp-hs-equiv compare-l4p-lp-hs compare-l4p-lp-hs-bad \
		$(BUILD)/tsu_l4p_lp_hs/checks/sram_clock_table.txt proof-l4p-lp-hs-counters scan-en-timing-l4p-lp-hs

# tsu_l4p_lp_hs_ar: its flow, the sign-off command, the own checks, the equivalence, the port comparison with
# tsu_l4p, the pin order and the cell area beside the speed grade's
signoff-l4p-lp-hs-ar-run:
	@echo "signoff: tsu_l4p_lp_hs_ar, tsu_l4p_lp_hs's RTL in a 10% smaller outline, and its layout"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-lp-hs-ar-finish
	@echo "signoff: tsu_l4p_lp_hs_ar, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p_lp_hs_ar.toml,$(SIGNOFF_DIR)/release_tsu_l4p_lp_hs_ar)

signoff-l4p-lp-hs-ar-checks:
	@echo "signoff: tsu_l4p_lp_hs_ar, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p-lp-hs-ar
	$(MAKE) --no-print-directory check-floorplan-l4p-lp-hs-ar l4p-lp-hs-ar-equiv compare-l4p-lp-hs-ar \
		compare-l4p-lp-hs-ar-bad $(BUILD)/tsu_l4p_lp_hs_ar/checks/sram_clock_table.txt pin-order-l4p-lp-hs-ar \
		pin-order-l4p-lp-hs-ar-bad cell-area-l4p-lp-hs-ar same-rtl-l4p-lp-hs-ar same-rtl-l4p-lp-hs-ar-bad \
		scan-en-timing-l4p-lp-hs-ar

# Hand-off views and reports of all seven
signoff-handoff:
	@echo "signoff: hand-off views and reports of A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs and tsu_l4p_lp_hs_ar"
	$(MAKE) --no-print-directory views views-check abstract-check-l4p-lp abstract-check-l4p-lp-hs \
		abstract-check-l4p-lp-hs-ar
	$(MAKE) --no-print-directory spare-map-check b0-xor-report-check
