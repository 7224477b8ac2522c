# Spare cell check and its test layouts

PYTHON ?= python3
SPARES_CASES := tests/cases/spares
SPARES_SELFTEST ?= $(BUILD)/spares_selftest

# The test layouts use RVT cells and one SRAM alone, and their expected lines hold the 30 um
# limit. A case may add options in NAME.options.
spares_case = $(PYTHON) scripts/check_spares.py --def $(SPARES_CASES)/$(1).def \
  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  --mix $(SPARES_CASES)/mix.txt --max-distance 30 $$(cat $(SPARES_CASES)/$(1).options 2> /dev/null)

# Each line of expected.txt names a case, its exit status and a line that its output must hold.
.PHONY: check-spares-selftest
check-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	@test -f $(SPARES_CASES)/expected.txt || { echo "CANNOT RUN: $(SPARES_CASES)/expected.txt is missing"; exit 1; }
	@failed=0; \
	cases=0; \
	while read -r name status pattern; do \
	  case $$name in ""|"#"*) continue ;; esac; \
	  cases=$$((cases + 1)); \
	  log=$(SPARES_SELFTEST)/$$name.log; \
	  $(call spares_case,$$name) > $$log 2>&1; \
	  result=$$?; \
	  verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  if [ $$result -ne $$status ]; then \
	    echo "FAIL $$name: exit status $$result, expected $$status; see $$log"; failed=$$((failed + 1)); \
	  elif ! tail -n 1 $$log | grep -q "^spares: $$verdict"; then \
	    echo "FAIL $$name: the last line is not 'spares: $$verdict'; see $$log"; failed=$$((failed + 1)); \
	  elif ! grep -q -- "$$pattern" $$log; then \
	    echo "FAIL $$name: no line matches '$$pattern'; see $$log"; failed=$$((failed + 1)); \
	  else \
	    echo "pass $$name: $$(grep -m 1 -- "$$pattern" $$log)"; \
	  fi; \
	done < $(SPARES_CASES)/expected.txt; \
	if [ $$cases -eq 0 ]; then echo "CANNOT RUN: $(SPARES_CASES)/expected.txt lists no case"; exit 1; fi; \
	if [ $$failed -ne 0 ]; then echo "check-spares-selftest: FAIL ($$failed cases)"; exit 1; fi; \
	echo "check-spares-selftest: PASS"

# The scan check counts a spare flip-flop apart only while its clock, data, scan enable and
# scan input are on its site's tie net: a spare put to use and left off the chains must fail.
SCAN_SPARE_CASES := tests/cases/scan_spare
.PHONY: check-scan-spares-selftest
check-scan-spares-selftest:
	@mkdir -p $(SPARES_SELFTEST)
	$(PYTHON) scripts/check_scan.py $(addprefix $(SCAN_SPARE_CASES)/,tile.log top.log tile.v top.v) \
	  $(SPARES_SELFTEST)/scan_good.txt > $(SPARES_SELFTEST)/scan_good.log
	grep -q "^scan_flops_unchained 0$$" $(SPARES_SELFTEST)/scan_good.txt
	$(PYTHON) scripts/check_scan.py $(addprefix $(SCAN_SPARE_CASES)/,tile.log top.log tile.v top_used_spare.v) \
	  $(SPARES_SELFTEST)/scan_used.txt > $(SPARES_SELFTEST)/scan_used.log
	grep -q "^MISS 1 of 41 scan flip-flops are on no chain that shifts$$" $(SPARES_SELFTEST)/scan_used.log
	@echo "check-scan-spares-selftest: PASS"
