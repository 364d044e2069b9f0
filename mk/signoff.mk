# Sign-off of A0, B0, the derivatives tsu_l4, tsu_l4p and tsu_l4p_lp and the speed grade tsu_l4p_lp_hs from a clean
# checkout

SIGNOFF_THREADS ?= 8
SIGNOFF_DIR := $(BUILD)/signoff

.PHONY: signoff signoff-ab signoff-a0 signoff-b0 signoff-l4 signoff-l4p signoff-l4-lp signoff-l4p-lp signoff-l4p-hs \
	signoff-l4p-lp-hs signoff-handoff b0-synth

# Run the sign-off command with the release bars and accept only SIGNOFF PASS
# Arguments: configuration and output folder. The exit status goes through a file because the output is shown
# while it runs.
define signoff_release
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(2).status
	@( signoff run $(1) -j $(SIGNOFF_THREADS) --release --out $(2); echo $$? > $(2).status ) 2>&1 | tee $(2).log
	@status=$$(cat $(2).status 2>/dev/null || echo missing); verdict=$$(tail -n 1 $(2).log); \
	case "$$status $$verdict" in \
	"0 SIGNOFF PASS"*) echo "signoff: $(1) ended with $$verdict" ;; \
	*) echo "signoff: $(1) FAILED (exit status $$status, last line '$$verdict')"; exit 1 ;; \
	esac
endef

# Three tracks, each sign-off run on five threads: A0 and then B0, which is edited from A0's database, tsu_l4 and
# then tsu_l4p_lp, and tsu_l4p and then tsu_l4p_lp_hs. The hand-off views and reports of all six follow.
# tsu_l4p_lp and tsu_l4p_lp_hs each wait for a revision rather than take a track of their own, so that no more than
# three sign-off runs share the machine's memory at any time, as in the releases so far. In release 1.2.1 the
# tsu_l4 track ended about 26 minutes before B0's, which leaves room for most of tsu_l4p_lp's run. In release 1.3
# the tsu_l4p track ended first, about 21 minutes before B0's and 27 minutes before tsu_l4p_lp's, so the speed
# grade follows tsu_l4p.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-ab signoff-l4-lp signoff-l4p-hs SIGNOFF_THREADS=5 \
		|| exit 1; \
	$(MAKE) --no-print-directory signoff-handoff || exit 1; \
	echo "signoff: A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp, tsu_l4p_lp_hs and their hand-off views passed in" \
		"$$(( $$(date +%s) - start )) s"

signoff-ab:
	$(MAKE) --no-print-directory signoff-a0
	$(MAKE) --no-print-directory signoff-b0

signoff-l4-lp:
	$(MAKE) --no-print-directory signoff-l4
	$(MAKE) --no-print-directory signoff-l4p-lp

signoff-l4p-hs:
	$(MAKE) --no-print-directory signoff-l4p
	$(MAKE) --no-print-directory signoff-l4p-lp-hs

# A0: the flow, the sign-off command and the own checks
signoff-a0: finish
	@echo "signoff: A0, every check of the sign-off command"
	$(call signoff_release,signoff/tsu.toml,$(SIGNOFF_DIR)/release_tsu)
	@echo "signoff: A0, the project's own checks"
	$(MAKE) --no-print-directory checks check-xcheck-bad check-floorplan check-floorplan-final

# B0: the edit, the sign-off command, the own checks, the hand-off views of both revisions and the reports
b0-synth: $(B0_DIR)/synth/stages/hints.lec

signoff-b0: finish
	@echo "signoff: B0, the patched RTL, its synthesis and the edit on the A0 database"
	$(MAKE) --no-print-directory b0-rtl b0-synth b0-eco b0-gds
	@echo "signoff: B0, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_b0.toml,$(SIGNOFF_DIR)/release_tsu_b0)
	@echo "signoff: B0, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=b0
	$(MAKE) --no-print-directory check-floorplan-b0 b0-equiv bench-b0 proof-mutant23

# The derivative: its flow, the sign-off command, the own checks, the equivalence and the latency runs
signoff-l4:
	@echo "signoff: tsu_l4, the B0 RTL at four lanes and its layout"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4-finish
	@echo "signoff: tsu_l4, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4.toml,$(SIGNOFF_DIR)/release_tsu_l4)
	@echo "signoff: tsu_l4, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4
	$(MAKE) --no-print-directory check-floorplan-l4 l4-equiv latency-l4

# The derivative tsu_l4p: its flow, the sign-off command, the own checks and the equivalence
signoff-l4p:
	@echo "signoff: tsu_l4p, the B0 RTL at four lanes with its own front end, and its layout"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-finish
	@echo "signoff: tsu_l4p, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p.toml,$(SIGNOFF_DIR)/release_tsu_l4p)
	@echo "signoff: tsu_l4p, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p
	$(MAKE) --no-print-directory check-floorplan-l4p l4p-equiv proof-l4p-mutant27 bench-l4p-premise

# The derivative tsu_l4p_lp: its flow, the sign-off command, the own checks, the equivalence and the port
# comparison with tsu_l4p
signoff-l4p-lp:
	@echo "signoff: tsu_l4p_lp, tsu_l4p's RTL with gated clocks, and its layout in tsu_l4p's outline and pins"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-lp-finish
	@echo "signoff: tsu_l4p_lp, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p_lp.toml,$(SIGNOFF_DIR)/release_tsu_l4p_lp)
	@echo "signoff: tsu_l4p_lp, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p-lp
	$(MAKE) --no-print-directory check-floorplan-l4p-lp l4p-lp-equiv compare-l4p-lp compare-l4p-lp-bad \
		proof-l4p-lp-mutant27 bench-l4p-lp-premise $(BUILD)/tsu_l4p/checks/sram_clock_table.txt \
		$(BUILD)/tsu_l4p_lp/checks/sram_clock_table.txt

# The speed grade tsu_l4p_lp_hs: its flow, the sign-off command, the own checks, the equivalence and the port
# comparison with tsu_l4p
# Each run writes only its own SRAM clock table, because the speed grade's layout is built on another track and
# may not stand when tsu_l4p_lp's checks run.
signoff-l4p-lp-hs:
	@echo "signoff: tsu_l4p_lp_hs, tsu_l4p_lp at 1.30 GHz, and its layout in tsu_l4p's outline and pins"
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory l4p-lp-hs-finish
	@echo "signoff: tsu_l4p_lp_hs, every check of the sign-off command"
	$(call signoff_release,signoff/tsu_l4p_lp_hs.toml,$(SIGNOFF_DIR)/release_tsu_l4p_lp_hs)
	@echo "signoff: tsu_l4p_lp_hs, the project's own checks"
	$(MAKE) --no-print-directory checks CHECK_STAGE=l4p-lp-hs
	$(MAKE) --no-print-directory check-floorplan-l4p-lp-hs l4p-lp-hs-equiv compare-l4p-lp-hs compare-l4p-lp-hs-bad \
		$(BUILD)/tsu_l4p_lp_hs/checks/sram_clock_table.txt proof-l4p-lp-hs-counters

# Hand-off views and reports of all six
signoff-handoff:
	@echo "signoff: hand-off views and reports of A0, B0, tsu_l4, tsu_l4p, tsu_l4p_lp and tsu_l4p_lp_hs"
	$(MAKE) --no-print-directory views views-check abstract-check-l4p-lp abstract-check-l4p-lp-hs
	$(MAKE) --no-print-directory spare-map-check b0-xor-report-check
	$(MAKE) --no-print-directory power-report
