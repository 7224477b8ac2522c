# Mask comparison of two GDS files of one design, and its self-test

# The interpreter must import klayout.db.
PYTHON ?= python3
MASKS_LAYERS ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
compare_masks = $(PYTHON) scripts/compare_masks.py --layers $(MASKS_LAYERS)

# Metal-only fix
# The metal-fix make file sets the two files and may add them as prerequisites of masks-mfix.
MASKS_OLD ?=
MASKS_NEW ?=
MASKS_TOP ?= wight_array
MASKS_HELD ?= V7,M8,V8,M9
MASKS_REPORT ?= $(BUILD)/masks/mfix.txt

.PHONY: masks-mfix
masks-mfix:
	@test -n "$(MASKS_OLD)" -a -n "$(MASKS_NEW)" || { echo "CANNOT RUN: set MASKS_OLD and MASKS_NEW to the two GDS files"; exit 1; }
	@mkdir -p $(dir $(MASKS_REPORT))
	$(compare_masks) --old $(MASKS_OLD) --new $(MASKS_NEW) --top $(MASKS_TOP) --held $(MASKS_HELD) --report $(MASKS_REPORT)

# Self-test
# The new layout moves one M8 box and adds an M2 box, so holding M8 must fail and holding
# M9 alone must pass with M2 and M8 changed and V7 unchanged.
MASKS_CASES := tests/cases/compare_masks
MASKS_SELFTEST ?= $(BUILD)/masks_selftest
masks_held_both := M8,M9
masks_case = $(compare_masks) --old $(MASKS_SELFTEST)/old.gds --new $(MASKS_SELFTEST)/new.gds --top masks_top \
  --held $(1) --report $(MASKS_SELFTEST)/$(2).txt > $(MASKS_SELFTEST)/$(2).log 2>&1
masks_result = awk -v layer=$(1) '$$1 == layer && $$3 == "$(2)" { found = 1 } END { exit !found }' $(MASKS_SELFTEST)/$(3).txt

.PHONY: check-compare-masks-selftest
check-compare-masks-selftest:
	@mkdir -p $(MASKS_SELFTEST)
	$(PYTHON) $(MASKS_CASES)/make_layouts.py $(MASKS_SELFTEST)

	@status=0; $(call masks_case,$(masks_held_both),held_m8) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL held M8: exit status $$status, expected 1; see $(MASKS_SELFTEST)/held_m8.log"; exit 1; fi; \
	grep -q "^FAIL held M8 " $(MASKS_SELFTEST)/held_m8.txt || { echo "FAIL held M8: the report names no change of M8"; exit 1; }; \
	grep -m 1 "^FAIL held M8 " $(MASKS_SELFTEST)/held_m8.txt

	@status=0; $(call masks_case,M9,held_m9) || status=$$?; \
	if [ $$status -ne 0 ]; then echo "FAIL held M9: exit status $$status, expected 0; see $(MASKS_SELFTEST)/held_m9.log"; exit 1; fi; \
	for layer in M2 M8; do \
	  $(call masks_result,$$layer,changed,held_m9) || { echo "FAIL held M9: $$layer is not reported changed"; exit 1; }; \
	done; \
	$(call masks_result,V7,unchanged,held_m9) || { echo "FAIL held M9: V7 is not reported unchanged"; exit 1; }; \
	tail -n 1 $(MASKS_SELFTEST)/held_m9.txt
	@echo "check-compare-masks-selftest: PASS"
