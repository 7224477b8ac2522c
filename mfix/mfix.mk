# Metal-only fix of the strip of wight_array_w64 (release 1.4): ECC_ADDR_CLEAR and the
# ECC_OVERRUN interrupt, made from the release 1.3 spares on its signed-off database. The
# sources are the ECO's patched copy with this fix's patches on top.

MFIX := $(BUILD)/mfix
MFIX_SRC := $(MFIX)/src
MFIX_PATCHES := mfix/rtl.patch $(wildcard mfix/interface.patch) $(wildcard mfix/bench.patch)
MFIX_RTL := $(addprefix $(MFIX_SRC)/,$(ECO_TOP_RTL))

.PHONY: mfix-sources

$(MFIX)/src.stamp: $(ECO_TREE_FILES) $(ECO_PATCHES) $(MFIX_PATCHES) FORCE
	$(call stamp,)

$(MFIX_SRC)/patched: $(MFIX)/src.stamp
	rm -rf $(MFIX_SRC) && mkdir -p $(MFIX_SRC)/doc
	cp -r $(ECO_TREES) $(MFIX_SRC)/
	cp $(ECO_DOCS) $(MFIX_SRC)/doc/
	for patch in $(ECO_PATCHES) $(MFIX_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(MFIX_SRC) < $$patch || exit 1; done
	cp $< $@

$(MFIX_RTL): $(MFIX_SRC)/patched
	@test -f $@

mfix-sources: $(MFIX_SRC)/patched

# synthesis of the patched RTL, the fix's reference netlist for equivalence
.PHONY: synth-mfix

$(MFIX)/synth.stamp: $(MFIX_RTL) $(ECO_SDCS) $(ECO_TILE_LIB) tools/synth.tcl FORCE
	$(call stamp,DONT_USE=$(DONT_USE) VTS=$(VTS) DEFINES=$(ECO_DEFINES) SRAM=$(ECO_SRAM))

$(MFIX)/synth/wight_array.v: private SLOW_LIBS += $(ECO_SRAM_LIB) $(ECO_TILE_LIB)
$(MFIX)/synth/wight_array.v: private SYNTH_DEFINES := $(ECO_DEFINES)
$(MFIX)/synth/wight_array.v: private THREADS = 4
$(MFIX)/synth/wight_array.v: $(MFIX)/synth.stamp
	$(call synthesize,wight_array,$(MFIX)/synth,$(ECO_SDC),$(MFIX_RTL))

synth-mfix: $(MFIX)/synth/wight_array.v

# The fix on the release 1.3 strip's signed-off database: spares rewired by query, then the
# changed nets routed incrementally below the held layers
MFIX_BASE := $(STRIP_SPARES)
MFIX_CONFIG := signoff/wight_array_w64_mfix.toml
MFIX_LAYERS := M2-M5
MFIX_FAST_NETS := mfix_irq_status_10_next M4-M7
MFIX_ENV := LEVEL=top OUT_DIR=$(MFIX) TILE_VIEWS=$(TILE_SPARES) SRAM_MACRO=$(ECO_SRAM) SDC=$(ECO_SDC) \
  BASE_DB=$(MFIX_BASE)/6_final.odb FIX_LAYERS=$(MFIX_LAYERS) FIX_FAST_NETS="$(MFIX_FAST_NETS)"
.PHONY: edit-mfix route-mfix final-mfix gds-mfix

$(MFIX)/route.stamp: $(MFIX_BASE)/6_final.odb $(TILE_SPARES)/wight_tile_slow.lib $(ECO_SDCS) $(ECO_FLOW) mfix/fix.tcl FORCE
	$(call stamp,FIX_LAYERS=$(MFIX_LAYERS) FIX_FAST_NETS=$(MFIX_FAST_NETS))

$(MFIX)/4_edit.def: THREADS = 4
$(MFIX)/4_edit.def: $(MFIX)/route.stamp
	$(call layout,mfix/fix.tcl,$(MFIX)/logs/4_edit.log,$(MFIX_ENV) EDIT_ONLY=1)

edit-mfix: $(MFIX)/4_edit.def

$(MFIX)/5_route_changed.def: THREADS = 4
$(MFIX)/5_route_changed.def: $(MFIX)/route.stamp
	$(call layout,mfix/fix.tcl,$(MFIX)/logs/5_route.log,$(MFIX_ENV))

$(MFIX)/5_route.def: $(MFIX)/5_route_changed.def mfix/splice_def.py
	$(PYTHON) mfix/splice_def.py --edited $(MFIX)/4_edit.def --routed $< --nets $(MFIX)/reports/changed_nets.txt --out $@

route-mfix: $(MFIX)/5_route.def

# The final database, after the router's checks of the whole layout
MFIX_MACRO_LEFS := $(ECO_SRAM_LEF) $(STRIP_SPARES_TILE_LEF)
$(MFIX)/6_final.def: THREADS = 4
$(MFIX)/6_final.def: $(MFIX)/5_route.def mfix/final.tcl mfix/route_diff.py $(STRIP_SPARES_TILE_LEF)
	$(call layout,mfix/final.tcl,$(MFIX)/logs/6_final.log,OUT_DIR=$(MFIX) DEF=$< MACRO_LEFS="$(MFIX_MACRO_LEFS)")
	$(PYTHON) mfix/route_diff.py --old $(MFIX_BASE)/6_final.def --new $@ --lef $(TECH_LEF) --held $(MASKS_HELD) \
	  --report $(MFIX)/reports/route_diff.txt || { rm -f $@; exit 1; }

$(MFIX)/6_final.odb: $(MFIX)/6_final.def
	@test -f $@

final-mfix: $(MFIX)/6_final.def

# GDS: the kit's cells, the spare tile's GDS and the SRAM halves' abstract, as release 1.3's
$(MFIX)/klayout.lyt: $(STRIP_SPARES)/klayout.lyt
	cp $< $@

$(MFIX)/6_final.gds: $(MFIX)/6_final.def $(MFIX)/klayout.lyt $(TILE_SPARES)/6_final.gds flow/top/merge_gds.py
	klayout -zz -rd design=wight_array -rd in_def=$< -rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TILE_SPARES)/6_final.gds \
	  -rd empty_ok='fakeram_.*' -rd out_file=$@ -rd tech_file=$(MFIX)/klayout.lyt \
	  -r flow/top/merge_gds.py > $(MFIX)/logs/6_final_gds.log 2>&1 || { tail -20 $(MFIX)/logs/6_final_gds.log; exit 1; }

gds-mfix: $(MFIX)/6_final.gds

# whole sign-off of the fixed strip
MFIX_SIGNOFF := $(MFIX)/signoff_full
MFIX_SIGNOFF_INPUTS := $(MFIX)/6_final.gds $(MFIX)/6_final.def $(MFIX)/synth/wight_array.v $(MFIX_BASE)/6_final.def \
  $(TILE_SPARES_VIEWS) $(STRIP_SPARES_TILE_LEF) $(TILE_SPARES)/6_final.gds $(TILE_SPARES_SIGNOFF)/report.json \
  $(ECO_SDCS) $(MFIX_CONFIG) signoff/wight_array_w64.limits.toml mfix/wight_array_w64_mfix.json $(MFIX_SRC)/patched

$(MFIX)/signoff.stamp: $(MFIX_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(MFIX_SIGNOFF)/report.json: $(MFIX)/signoff.stamp
	signoff run $(MFIX_CONFIG) -j $(THREADS) --out $(MFIX_SIGNOFF)

.PHONY: signoff-mfix checks-mfix handoff-mfix picture-mfix masks-mfix-compare check-spares-mfix check-chains-mfix \
  check-chains-mfix-selftest clean-mfix

# After the spare levels: the fix's layout and its whole sign-off
signoff-mfix:
	$(MAKE) signoff-spares
	$(MAKE) $(MFIX_SIGNOFF)/report.json

# The project's checks on the fixed layout, as on the spare layouts, with the fix's RTL where a
# check simulates the RTL. The sign-off runs are made first and then held as they are.
MFIX_CHECKS := $(BUILD)/checks_w64_mfix
MFIX_OVERRIDES := VARIANT=w64 TILE_SIGNOFF=$(TILE_SPARES_SIGNOFF) TOP_SIGNOFF=$(MFIX_SIGNOFF) \
  TOP_TILE_VIEWS=$(TILE_SPARES) CHECKS=$(MFIX_CHECKS) TOP_RTL="$(MFIX_RTL)" \
  TILE_RTL="$(addprefix $(MFIX_SRC)/,$(TILE_RTL))" HANDOFF=$(BUILD)/handoff_w64_mfix \
  HANDOFF_TILE_GDS=$(TILE_SPARES)/6_final.gds HANDOFF_TOP_GDS=$(MFIX)/6_final.gds \
  -o $(TILE_SPARES_SIGNOFF)/report.json -o $(MFIX_SIGNOFF)/report.json

checks-mfix: $(TILE_SPARES_SIGNOFF)/report.json $(MFIX_SIGNOFF)/report.json
	$(MAKE) $(MFIX_OVERRIDES) -k $(ECO_CHECK_TARGETS) check-chains-mfix check-spares-mfix masks-mfix-compare

# hand-off views of release 1.4, read back
handoff-mfix: $(TILE_SPARES_SIGNOFF)/report.json $(MFIX_SIGNOFF)/report.json
	$(MAKE) $(MFIX_OVERRIDES) handoff

# The scan chain that takes the two new flip-flops grows by two, and no other chain changes.
check-chains-mfix: $(MFIX_CHECKS)/scan.txt
	$(PYTHON) mfix/check_chains.py --before $(SPARES_CHECKS)/scan.txt --after $(MFIX_CHECKS)/scan.txt --grow 2 \
	  --report $(MFIX_CHECKS)/chains.txt

check-chains-mfix-selftest:
	! $(PYTHON) mfix/check_chains.py --before tests/cases/mfix_chains/before.txt --after tests/cases/mfix_chains/before.txt \
	  --grow 2 --report $(BUILD)/mfix_chains_selftest.txt > /dev/null
	grep -q "^MISS" $(BUILD)/mfix_chains_selftest.txt
	$(PYTHON) mfix/check_chains.py --before tests/cases/mfix_chains/before.txt --after tests/cases/mfix_chains/after.txt \
	  --grow 2 --report $(BUILD)/mfix_chains_selftest.txt > /dev/null

$(MFIX_CHECKS)/scan.txt:
	$(MAKE) $(MFIX_OVERRIDES) sim-scan

# Coverage of the spares that remain after the fix
check-spares-mfix: $(MFIX)/6_final.def
	@mkdir -p $(MFIX_CHECKS)
	sed -n 's/^spares used: [0-9]*, //p' $(MFIX)/reports/fix_plan.txt | tr ' ' '\n' > $(MFIX_CHECKS)/used_spares.txt
	$(PYTHON) scripts/check_spares.py --def $< $(SPARE_LEFS) --lef $(STRIP_SPARES_TILE_LEF) --lef $(ECO_SRAM_LEF) \
	  --under wight_tile --mix $(SPARE_MIX) --max-distance 30 --used $(MFIX_CHECKS)/used_spares.txt \
	  --report $(MFIX_CHECKS)/spares.txt

# The masks that change: release 1.3's strip GDS against the fix's, with the held layers
MASKS_OLD := $(STRIP_SPARES)/6_final.gds
MASKS_NEW := $(MFIX)/6_final.gds
MASKS_HELD := M8,M9,V7,V8,V9
MASKS_REPORT := $(MFIX_CHECKS)/masks.txt
masks-mfix-compare: $(MASKS_OLD) $(MASKS_NEW)
	@mkdir -p $(MFIX_CHECKS)
	$(MAKE) masks-mfix

# picture of the strip with the used spares in red
MFIX_PICTURE := doc/pictures/wight_array_w64_mfix.png
picture-mfix: $(MFIX_PICTURE)

$(MFIX_PICTURE): $(MFIX)/6_final.def spares/picture.py $(STRIP_SPARES_TILE_LEF)
	$(PYTHON) spares/picture.py $< $@ --height 60 --mark $(MFIX_CHECKS)/used_spares.txt \
	  $(addprefix --lef ,$(CELL_LEFS) $(STRIP_SPARES_TILE_LEF) $(ECO_SRAM_LEF))

clean-mfix:
	rm -rf $(MFIX) $(MFIX_CHECKS)

# The wire comparison must fail when a held layer changes and pass when it does not.
.PHONY: check-route-diff-selftest
check-route-diff-selftest:
	@mkdir -p $(BUILD)/route_diff_selftest
	! $(PYTHON) mfix/route_diff.py --old tests/cases/route_diff/old.def --new tests/cases/route_diff/new.def --lef $(TECH_LEF) \
	  --held M8 --report $(BUILD)/route_diff_selftest/held_m8.txt > /dev/null
	grep -q "^MISS held layer M8" $(BUILD)/route_diff_selftest/held_m8.txt
	$(PYTHON) mfix/route_diff.py --old tests/cases/route_diff/old.def --new tests/cases/route_diff/new.def --lef $(TECH_LEF) \
	  --held M9 --report $(BUILD)/route_diff_selftest/held_m9.txt > /dev/null
	grep -q "^layers_changed M3:1 M8:1$$" $(BUILD)/route_diff_selftest/held_m9.txt
