# Spare cells of release 1.3 on the strip of release 1.2, with the checks and hand-off of that
# release. The build no longer includes this file: it runs with eco/eco.mk and the tile's part
# in spares/spares.mk at the commits that the release notes name for releases 1.3 and 1.4.

# the strip of wight_array_w64 with spares, on the release 1.2 ECO's layout and the spare tile
STRIP_SPARES := $(BUILD)/strip_spares
STRIP_SPARES_CONFIG := signoff/wight_array_w64_spares.toml
STRIP_SPARES_PICTURE := doc/pictures/wight_array_w64_spares.png
STRIP_SPARES_TILE_LEF := $(TILE_SPARES)/wight_tile.lef
STRIP_SPARES_ENV := LEVEL=top OUT_DIR=$(STRIP_SPARES) TILE_VIEWS=$(TILE_SPARES) SRAM_MACRO=$(ECO_SRAM) SDC=$(ECO_SDC)

.PHONY: sites-strip-spares route-strip-spares eco-strip-spares gds-strip-spares signoff-strip-spares \
  picture-strip-spares clean-strip-spares

# Sites on a lattice of two rows over the strip's cells, where the strip holds at least 100
# cells in a square, and more where the SRAM halves leave cells out of the lattice's reach.
# Every one is a small cluster.
$(STRIP_SPARES)/sites.txt: $(ECO)/6_final.def spares/sites.py $(STRIP_SPARES_TILE_LEF)
	@mkdir -p $(@D)
	$(PYTHON) spares/sites.py --def $< $(SPARE_LEFS) --lef $(STRIP_SPARES_TILE_LEF) --lef $(ECO_SRAM_LEF) \
	  --under wight_tile --pitch 22 24.5 --dense 100 --radius 24 --room 15 --flops 1 --lattice-cluster small --mended-cluster small --out $@

sites-strip-spares: $(STRIP_SPARES)/sites.txt

$(STRIP_SPARES)/route.stamp: $(STRIP_SPARES)/sites.txt $(SPARE_MIX) $(ECO)/6_final.def $(ECO_SDCS) $(ECO_FLOW) \
    spares/place_route.tcl $(TILE_SPARES)/wight_tile_slow.lib FORCE
	$(call stamp,)

$(STRIP_SPARES)/5_route.def: THREADS = 4
$(STRIP_SPARES)/5_route.def: $(STRIP_SPARES)/route.stamp
	$(call layout,spares/place_route.tcl,$(STRIP_SPARES)/logs/5_route.log,$(STRIP_SPARES_ENV) BASE_DB=$(ECO)/6_final.odb \
	  SITES=$(STRIP_SPARES)/sites.txt MIX=$(SPARE_MIX))

route-strip-spares: $(STRIP_SPARES)/5_route.def

STRIP_SPARES_SPEF := $(STRIP_SPARES)/signoff_route/parasitics
# The extraction run reads the spare tile's views at every corner.
$(STRIP_SPARES_SPEF)/SS.spef: $(STRIP_SPARES)/5_route.def $(STRIP_SPARES_CONFIG) $(STRIP_SPARES_TILE_LEF) $(TILE_SPARES_VIEWS)
	signoff run $(STRIP_SPARES_CONFIG) --only parasitics -D stage=5_route --out $(STRIP_SPARES)/signoff_route -j 4 \
	  > $(STRIP_SPARES)/logs/signoff_route.log 2>&1 || { tail -20 $(STRIP_SPARES)/logs/signoff_route.log; exit 1; }

$(STRIP_SPARES)/eco.stamp: $(STRIP_SPARES)/5_route.def $(STRIP_SPARES_SPEF)/SS.spef $(TILE_SPARES)/wight_tile_fast.lib \
    $(TILE_SPARES)/wight_tile_slow.latency $(TILE_SPARES)/wight_tile_fast.latency $(ECO_SDCS) $(ECO_FLOW) spares/repair.tcl \
    $(wildcard tools/hooks/*.tcl) FORCE
	$(call stamp,)

$(STRIP_SPARES)/6_final.def: THREADS = 4
$(STRIP_SPARES)/6_final.def: $(STRIP_SPARES)/eco.stamp
	$(call layout,spares/repair.tcl,$(STRIP_SPARES)/logs/6_eco.log,$(STRIP_SPARES_ENV) SPEF_DIR=$(STRIP_SPARES_SPEF))

eco-strip-spares: $(STRIP_SPARES)/6_final.def

# GDS: the kit's cells, the spare tile's GDS and the SRAM halves' abstract
$(STRIP_SPARES)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(STRIP_SPARES_TILE_LEF)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(ECO_SRAM_LEF) $(abspath $(STRIP_SPARES_TILE_LEF)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(STRIP_SPARES)/6_final.gds: $(STRIP_SPARES)/6_final.def $(STRIP_SPARES)/klayout.lyt $(TILE_SPARES)/6_final.gds flow/top/merge_gds.py
	klayout -zz -rd design=wight_array -rd in_def=$< -rd cell_gds="$(CELL_GDS)" -rd block_gds=$(TILE_SPARES)/6_final.gds \
	  -rd empty_ok='fakeram_.*' -rd out_file=$@ -rd tech_file=$(STRIP_SPARES)/klayout.lyt \
	  -r flow/top/merge_gds.py > $(STRIP_SPARES)/logs/6_final_gds.log 2>&1 || { tail -20 $(STRIP_SPARES)/logs/6_final_gds.log; exit 1; }

gds-strip-spares: $(STRIP_SPARES)/6_final.gds

# whole sign-off of the strip with spares
STRIP_SPARES_SIGNOFF := $(STRIP_SPARES)/signoff_full
STRIP_SPARES_SIGNOFF_INPUTS := $(STRIP_SPARES)/6_final.gds $(STRIP_SPARES)/6_final.def $(ECO)/synth/wight_array.v \
  $(ECO)/6_final.def $(TILE_SPARES_VIEWS) $(STRIP_SPARES_TILE_LEF) $(TILE_SPARES)/6_final.gds \
  $(TILE_SPARES_SIGNOFF)/report.json $(ECO_SDCS) $(STRIP_SPARES_CONFIG) signoff/wight_array_w64.limits.toml $(ECO_DESIGN) \
  $(ECO_SRC)/patched

$(STRIP_SPARES)/signoff.stamp: $(STRIP_SPARES_SIGNOFF_INPUTS) FORCE
	$(call stamp,)

$(STRIP_SPARES_SIGNOFF)/report.json: $(STRIP_SPARES)/signoff.stamp
	signoff run $(STRIP_SPARES_CONFIG) -j $(THREADS) --out $(STRIP_SPARES_SIGNOFF)

signoff-strip-spares: $(STRIP_SPARES_SIGNOFF)/report.json

# Spare coverage of each level's final layout: every kind within 30 um of every standard cell
# of the tile, and of the strip below the tiles
SPARE_COVERAGE := $(BUILD)/checks_spares
.PHONY: check-spares-layouts

check-spares-layouts: $(TILE_SPARES_SIGNOFF)/report.json $(STRIP_SPARES_SIGNOFF)/report.json
	@mkdir -p $(SPARE_COVERAGE)
	$(PYTHON) scripts/check_spares.py --def $(TILE_SPARES)/6_final.def $(SPARE_LEFS) --mix $(SPARE_MIX) --max-distance 30 \
	  --report $(SPARE_COVERAGE)/tile.txt
	$(PYTHON) scripts/check_spares.py --def $(STRIP_SPARES)/6_final.def $(SPARE_LEFS) --lef $(STRIP_SPARES_TILE_LEF) \
	  --lef $(ECO_SRAM_LEF) --under wight_tile --mix $(SPARE_MIX) --max-distance 30 --report $(SPARE_COVERAGE)/strip.txt

# The project's checks on the spare layouts, as on the ECO's, with the spare tile's netlist,
# parasitics and abstract. Both sign-off runs are made first and then held as they are.
SPARES_CHECKS := $(BUILD)/checks_w64_spares
SPARES_OVERRIDES := VARIANT=w64 TILE_SIGNOFF=$(TILE_SPARES_SIGNOFF) TOP_SIGNOFF=$(STRIP_SPARES_SIGNOFF) \
  TOP_TILE_VIEWS=$(TILE_SPARES) CHECKS=$(SPARES_CHECKS) TOP_RTL="$(ECO_RTL)" \
  TILE_RTL="$(addprefix $(ECO_SRC)/,$(TILE_RTL))" HANDOFF=$(BUILD)/handoff_w64_spares \
  HANDOFF_TILE_GDS=$(TILE_SPARES)/6_final.gds HANDOFF_TOP_GDS=$(STRIP_SPARES)/6_final.gds \
  -o $(TILE_SPARES_SIGNOFF)/report.json -o $(STRIP_SPARES_SIGNOFF)/report.json
.PHONY: checks-spares handoff-spares

checks-spares: $(TILE_SPARES_SIGNOFF)/report.json $(STRIP_SPARES_SIGNOFF)/report.json
	$(MAKE) $(SPARES_OVERRIDES) -k $(ECO_CHECK_TARGETS) check-spares-layouts

# hand-off views of release 1.3, read back
handoff-spares: $(TILE_SPARES_SIGNOFF)/report.json $(STRIP_SPARES_SIGNOFF)/report.json
	$(MAKE) $(SPARES_OVERRIDES) handoff

# picture with the spares in red
picture-strip-spares: $(STRIP_SPARES_PICTURE)

$(STRIP_SPARES_PICTURE): $(STRIP_SPARES)/6_final.def spares/picture.py $(STRIP_SPARES_TILE_LEF)
	$(PYTHON) spares/picture.py $< $@ --height 60 $(addprefix --lef ,$(CELL_LEFS) $(STRIP_SPARES_TILE_LEF) $(ECO_SRAM_LEF))

# Both levels from a clean checkout, after the tile, the derivative and its ECO: layouts,
# whole sign-off of each, and the project's checks on them
.PHONY: signoff-spares
signoff-spares:
	$(MAKE) signoff-tile-spares
	$(MAKE) signoff-eco
	$(MAKE) $(STRIP_SPARES_SIGNOFF)/report.json

clean-strip-spares:
	rm -rf $(STRIP_SPARES) $(SPARES_CHECKS) $(SPARE_COVERAGE)

# A trial metal-only fix on a copy of each level with spares: a NAND and an inverter of one
# cluster go in front of a flip-flop's data pin. Nothing is written back.
.PHONY: trial-metal-fix
trial-metal-fix: $(TILE_SPARES)/6_final.def $(STRIP_SPARES)/6_final.def
	$(call layout,spares/metal_fix_trial.tcl,$(TILE_SPARES)/trial/trial.log,LEVEL=tile OUT_DIR=$(TILE_SPARES)/trial \
	  BASE_DB=$(TILE_SPARES)/6_final.odb SITE=5 SDC=$(TILE_SDC))
	$(call layout,spares/metal_fix_trial.tcl,$(STRIP_SPARES)/trial/trial.log,$(STRIP_SPARES_ENV) \
	  OUT_DIR=$(STRIP_SPARES)/trial BASE_DB=$(STRIP_SPARES)/6_final.odb SITE=10)
	grep "^trial:" $(TILE_SPARES)/trial/trial.log $(STRIP_SPARES)/trial/trial.log
