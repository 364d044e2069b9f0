# Pin order and cell area of tsu_l4p_lp_hs_ar

# The derivative keeps every port of tsu_l4p on its edge and layer, in tsu_l4p's order on each. PIN_ORDER_DEF may
# name another layout to check, such as a test DEF.
PIN_ORDER_REFERENCE := flow/pins_tsu_l4p.txt
PIN_ORDER_REFERENCE_DIE := 382.644 99.090
PIN_ORDER_DEF ?= $(BUILD)/tsu_l4p_lp_hs_ar/final/tsu.def
PIN_ORDER_BAD_DIR := $(BUILD)/tsu_l4p_lp_hs_ar_pin_order_bad
PIN_ORDER := python3 scripts/check_pin_order.py --reference-die $(PIN_ORDER_REFERENCE_DIE) $(PIN_ORDER_REFERENCE)

.PHONY: pin-order-l4p-lp-hs-ar pin-order-l4p-lp-hs-ar-bad cell-area-l4p-lp-hs-ar

# The layout is not a prerequisite, so that a missing one stops the check and is not built by it.
pin-order-l4p-lp-hs-ar:
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order: $(PIN_ORDER_DEF) is missing, so the pin order is unchecked"; exit 1; }
	$(PIN_ORDER) $(PIN_ORDER_DEF)

# Swap two neighbouring pins on one edge and layer in a copy, which the check must fail and name the pair in
pin-order-l4p-lp-hs-ar-bad:
	@test -f $(PIN_ORDER_DEF) || { echo "pin-order: $(PIN_ORDER_DEF) is missing, so the bad copy is not made"; exit 1; }
	@mkdir -p $(PIN_ORDER_BAD_DIR)
	$(PIN_ORDER) $(PIN_ORDER_DEF) --write-swapped $(PIN_ORDER_BAD_DIR)/tsu.def > $(PIN_ORDER_BAD_DIR)/swap.log
	@cat $(PIN_ORDER_BAD_DIR)/swap.log
	@set -f; pair=$$(sed -n 's/^check_pin_order: swapped \(.*\) and \(.*\) on .* in .*$$/\1 \2/p' $(PIN_ORDER_BAD_DIR)/swap.log); \
	set -- $$pair; \
	[ $$# -eq 2 ] || { echo "pin-order: no swapped pair in $(PIN_ORDER_BAD_DIR)/swap.log"; exit 1; }; \
	$(PIN_ORDER) $(PIN_ORDER_BAD_DIR)/tsu.def > $(PIN_ORDER_BAD_DIR)/check.log 2>&1; status=$$?; \
	cat $(PIN_ORDER_BAD_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "pin-order: the check ended with $$status on the bad copy, not 1"; exit 1; fi; \
	if ! grep -F "$$1 and $$2 swapped" $(PIN_ORDER_BAD_DIR)/check.log > /dev/null; then \
		echo "pin-order: the check failed without naming $$1 and $$2"; exit 1; fi; \
	echo "pin-order: the check fails on the bad copy and names $$1 and $$2"

# Standard-cell area by class, tsu_l4p_lp_hs beside tsu_l4p_lp_hs_ar
CELL_AREA_TABLE := $(BUILD)/tsu_l4p_lp_hs_ar/checks/cell_area.txt

cell-area-l4p-lp-hs-ar:
	@for layout in $(BUILD)/tsu_l4p_lp_hs/final/tsu.def $(BUILD)/tsu_l4p_lp_hs_ar/final/tsu.def; do \
		test -f $$layout || { echo "cell-area: $$layout is missing, so no table is written"; exit 1; }; \
	done
	@mkdir -p $(dir $(CELL_AREA_TABLE))
	python3 scripts/cell_area_classes.py --layout tsu_l4p_lp_hs $(BUILD)/tsu_l4p_lp_hs \
		--layout tsu_l4p_lp_hs_ar $(BUILD)/tsu_l4p_lp_hs_ar --output $(CELL_AREA_TABLE)

# The pin table of tsu_l4p_lp_hs_ar, from tsu_l4p's: its die, the 2.16 um margin, the SRAM pair width of
# 2 x 16.72 + 15 um, and the west pins below the SRAM row's halo in each outline
.PHONY: pin-table-l4p-lp-hs-ar
pin-table-l4p-lp-hs-ar:
	python3 scripts/pin_table_scale.py flow/pins_tsu_l4p.txt flow/pins_tsu_l4p_lp_hs_ar.txt \
		--reference-die 382.644 99.090 --die 368.982 92.340 --margin 2.16 --pair-width 48.44 \
		--reference-west-top 53.832 --west-top 47.064
